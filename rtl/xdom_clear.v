// Reset handshake for a buffer shared by two clock domains. A reset of one
// side raises its request, and the other side, seeing it through a
// synchronizer, clears its own pointer and acknowledges. Each side stays in
// clear until the four-phase exchange is over, and no flop here is reset by
// the other domain's reset.
module xdom_clear (
    input  clk_a,
    input  rst_a_n,
    output clear_a,
    input  clk_b,
    input  rst_b_n,
    output clear_b
);

    reg  request_a_q;
    reg  ack_a_q;
    reg  request_b_q;
    reg  ack_b_q;
    wire request_b_at_a;
    wire ack_b_at_a;
    wire request_a_at_b;
    wire ack_a_at_b;

    // Side A
    sync_2ff u_sync_request_b (
        .clk  (clk_a),
        .rst_n(rst_a_n),
        .d    (request_b_q),
        .q    (request_b_at_a)
    );

    sync_2ff u_sync_ack_b (
        .clk  (clk_a),
        .rst_n(rst_a_n),
        .d    (ack_b_q),
        .q    (ack_b_at_a)
    );

    // The reset also sets the acknowledgement, since the side's own pointer
    // is zero from then on. A reset in the middle of an exchange then never
    // shows the other side a dropped acknowledgement ahead of the new
    // request, which could release that side for a cycle.
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            request_a_q <= 1'b1;
            ack_a_q     <= 1'b1;
        end else begin
            if (ack_b_at_a) begin
                request_a_q <= 1'b0;
            end
            ack_a_q <= request_b_at_a;
        end
    end

    assign clear_a = request_a_q | ack_a_q | request_b_at_a | ack_b_at_a;

    // Side B
    sync_2ff u_sync_request_a (
        .clk  (clk_b),
        .rst_n(rst_b_n),
        .d    (request_a_q),
        .q    (request_a_at_b)
    );

    sync_2ff u_sync_ack_a (
        .clk  (clk_b),
        .rst_n(rst_b_n),
        .d    (ack_a_q),
        .q    (ack_a_at_b)
    );

    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            request_b_q <= 1'b1;
            ack_b_q     <= 1'b1;
        end else begin
            if (ack_a_at_b) begin
                request_b_q <= 1'b0;
            end
            ack_b_q <= request_a_at_b;
        end
    end

    assign clear_b = request_b_q | ack_b_q | request_a_at_b | ack_a_at_b;

endmodule
