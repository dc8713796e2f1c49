// Payload stream out of the payload buffer.
// One read of the buffer is in flight at a time. Its data waits in the
// wrapper's capture register until the output register is free, and the next
// read is issued as it moves on, which gives a word every two cycles. The
// last-word flags are written beside the buffer on the core clock and read on
// hclk when a word is fetched, after the synchronized write pointer has shown
// that entry written.
module payload_stream (
    input             hclk,
    input             rst_n,
    input             clear,
    input      [8:0]  wptr,
    output reg [8:0]  rptr,
    output     [8:0]  count,

    output            pay_rd_en,
    output     [7:0]  pay_rd_addr,
    input      [31:0] pay_rd_q,

    output     [31:0] pay_data,
    output            pay_valid,
    output            pay_last,
    input             pay_ready,

    input             clk_core,
    input             pay_wr_en,
    input      [7:0]  pay_wr_addr,
    input             pay_wr_last
);

    // Last-word flags
    // The flags have no reset. An entry is read only after the write pointer has passed
    // it, and a core reset must not disturb an entry that is being fetched.
    reg [255:0] last_flags;

    always @(posedge clk_core) begin
        if (pay_wr_en) begin
            last_flags[pay_wr_addr] <= pay_wr_last;
        end
    end

    // Fetch and output stages
    reg  [8:0]  fetch_ptr;
    reg         in_flight;
    reg         flight_last;
    reg         held;
    reg         held_last;
    reg         out_valid;
    reg         out_last;
    reg  [31:0] out_data;

    wire out_free = ~out_valid | pay_ready;
    wire move = held & out_free;
    wire issue = ~clear & (fetch_ptr != wptr) & ~in_flight & (~held | move);
    wire deliver = out_valid & pay_ready;

    assign pay_rd_en = issue;
    assign pay_rd_addr = fetch_ptr[7:0];

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ptr <= 9'd0;
            rptr <= 9'd0;
            in_flight <= 1'b0;
            flight_last <= 1'b0;
            held <= 1'b0;
            held_last <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_data <= 32'd0;
        end else if (clear) begin
            fetch_ptr <= 9'd0;
            rptr <= 9'd0;
            in_flight <= 1'b0;
            held <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_flight <= issue;
            held <= in_flight | (held & ~move);
            out_valid <= move | (out_valid & ~pay_ready);
            if (issue) begin
                fetch_ptr <= fetch_ptr + 9'd1;
                flight_last <= last_flags[fetch_ptr[7:0]];
            end
            if (in_flight) begin
                held_last <= flight_last;
            end
            if (move) begin
                out_data <= pay_rd_q;
                out_last <= held_last;
            end
            if (deliver) begin
                rptr <= rptr + 9'd1;
            end
        end
    end

    assign pay_data = out_data;
    assign pay_valid = out_valid & ~clear;
    assign pay_last = out_last;
    assign count = wptr - rptr;

endmodule
