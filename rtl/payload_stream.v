// Payload stream out of the payload buffer.
// One read of the buffer is in flight at a time, and its data waits in the wrapper's capture
// register until the output register is free, which gives a word every two cycles. When a core
// reset empties the buffer, the word on offer stays on offer, and a frame that is open on the
// stream is closed either by giving that word pay_last or by offering a closing word of zero.
module payload_stream (
    input             hclk,
    input             rst_n,
    input             scan_en,
    input             clear,
    input      [8:0]  wptr,
    output reg [8:0]  rptr,
    output     [8:0]  count,
    output            cut_taken,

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
    input             pay_wr_last,
    input             pay_wr_cut
);

    // Last-word and cut flags
    // The flags have no reset. An entry is read only after the synchronized write pointer
    // has passed it, and a core reset must not disturb an entry that is being fetched.
    reg [255:0] last_flags;
    reg [255:0] cut_flags;
    wire        flag_clk;

    clk_gate u_flag_cg (
        .clk        (clk_core),
        .enable     (pay_wr_en),
        .test_enable(scan_en),
        .gclk       (flag_clk)
    );

    always @(posedge flag_clk) begin
        last_flags[pay_wr_addr] <= pay_wr_last;
        cut_flags[pay_wr_addr] <= pay_wr_cut;
    end

    // Fetch and output stages
    reg  [8:0]  fetch_ptr;
    reg         in_flight;
    reg         flight_last;
    reg         flight_cut;
    reg         held;
    reg         held_last;
    reg         held_cut;
    reg         out_valid;
    reg         out_last;
    reg         out_cut;
    reg         out_stale;
    reg  [31:0] out_data;
    reg         frame_open;

    wire out_free = ~out_valid | pay_ready;
    wire move = ~clear & held & out_free;
    wire issue = ~clear & (fetch_ptr != wptr) & ~in_flight & (~held | move);
    wire deliver = out_valid & pay_ready;

    // Frame state after this cycle's handshake
    wire open_next = deliver ? ~out_last : frame_open;
    wire offer_stays = out_valid & ~pay_ready;

    // A word that stays on offer through the clear belongs to the emptied buffer, so its
    // delivery must not advance rptr of the new one.
    wire close_offered = clear & offer_stays & ~out_last;
    wire close_empty = clear & ~offer_stays & open_next;

    assign pay_rd_en = issue;
    assign pay_rd_addr = fetch_ptr[7:0];

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ptr <= 9'd0;
            rptr <= 9'd0;
            in_flight <= 1'b0;
            flight_last <= 1'b0;
            flight_cut <= 1'b0;
            held <= 1'b0;
            held_last <= 1'b0;
            held_cut <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_cut <= 1'b0;
            out_stale <= 1'b0;
            out_data <= 32'd0;
            frame_open <= 1'b0;
        end else begin
            frame_open <= open_next;

            if (clear) begin
                fetch_ptr <= 9'd0;
                rptr <= 9'd0;
                in_flight <= 1'b0;
                held <= 1'b0;
                out_valid <= offer_stays | close_empty;
                if (offer_stays) begin
                    out_stale <= 1'b1;
                end
                if (close_offered) begin
                    out_last <= 1'b1;
                    out_cut <= 1'b1;
                end
                if (close_empty) begin
                    out_data <= 32'd0;
                    out_last <= 1'b1;
                    out_cut <= 1'b1;
                    out_stale <= 1'b1;
                end
            end else begin
                in_flight <= issue;
                held <= in_flight | (held & ~move);
                out_valid <= move | offer_stays;
                if (issue) begin
                    fetch_ptr <= fetch_ptr + 9'd1;
                    flight_last <= last_flags[fetch_ptr[7:0]];
                    flight_cut <= cut_flags[fetch_ptr[7:0]];
                end
                if (in_flight) begin
                    held_last <= flight_last;
                    held_cut <= flight_cut;
                end
                if (move) begin
                    out_data <= pay_rd_q;
                    out_last <= held_last;
                    out_cut <= held_cut;
                    out_stale <= 1'b0;
                end
                if (deliver & ~out_stale) begin
                    rptr <= rptr + 9'd1;
                end
            end
        end
    end

    assign pay_data = out_data;
    assign pay_valid = out_valid;
    assign pay_last = out_last;
    assign count = wptr - rptr;
    assign cut_taken = deliver & out_cut;

endmodule
