// Posted reference-table write from the fabric to the core.
// The fabric side holds one write and raises a request level; the core shows
// it as rw_valid until the table answers with rw_ack, and the four-phase
// handshake returns to idle before the next write is taken.
module ref_write_bridge (
    input             hclk,
    input             rst_n,
    input             clear_h,
    input             write,
    input      [6:0]  write_tap,
    input      [1:0]  write_ref,
    input      [11:0] write_data,
    output            busy,

    input             clk_core,
    input             rst_core_n,
    input             clear_c,
    output            rw_valid,
    output     [6:0]  rw_tap,
    output     [1:0]  rw_ref,
    output     [11:0] rw_data,
    input             rw_ack
);

    // Held write
    // These registers have no reset, so that a fabric reset during a handshake cannot
    // change the data under a write that the core is applying.
    reg [6:0]  held_tap;
    reg [1:0]  held_ref;
    reg [11:0] held_data;

    always @(posedge hclk) begin
        if (write) begin
            held_tap <= write_tap;
            held_ref <= write_ref;
            held_data <= write_data;
        end
    end

    assign rw_tap = held_tap;
    assign rw_ref = held_ref;
    assign rw_data = held_data;

    // Handshake levels
    reg  queued;
    reg  request_h;
    reg  ack_c;
    wire request_c;
    wire ack_h;

    // Fabric side
    // The request waits while the reset handshake runs, because the core may still hold
    // an old acknowledge then.

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 1'b0;
            request_h <= 1'b0;
        end else if (request_h & ack_h) begin
            queued <= 1'b0;
            request_h <= 1'b0;
        end else begin
            if (write) begin
                queued <= 1'b1;
            end
            if (queued & ~request_h & ~ack_h & ~clear_h) begin
                request_h <= 1'b1;
            end
        end
    end

    assign busy = queued | ack_h;

    sync_2ff u_sync_ack (
        .clk  (hclk),
        .rst_n(rst_n),
        .d    (ack_c),
        .q    (ack_h)
    );

    // Core side
    sync_2ff u_sync_request (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (request_h),
        .q    (request_c)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ack_c <= 1'b0;
        end else if (clear_c) begin
            ack_c <= 1'b0;
        end else if (rw_ack) begin
            ack_c <= 1'b1;
        end else if (~request_c) begin
            ack_c <= 1'b0;
        end
    end

    assign rw_valid = request_c & ~ack_c & ~clear_c;

endmodule
