// Receiving end of a ring pointer crossing: a synchronized Gray pointer turned
// into a delayed binary pointer that reads zero while the ring is cleared.
module ring_ptr_view #(
    parameter AW = 8
) (
    input             clk,
    input             rst_n,
    input             clear,
    input      [AW:0] gray,
    output     [AW:0] ptr
);

    // Gray to binary
    reg [AW:0] binary;
    integer i;

    always @(*) begin
        binary[AW] = gray[AW];
        for (i = AW - 1; i >= 0; i = i - 1) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
    end

    // When the other side is reset, its Gray register falls to zero in one step and the
    // synchronizer can pass a mix of old and new bits. The clear arrives through a
    // synchronizer of its own, at most two cycles after that, so we hold the pointer back
    // by two registers and zero it while the clear is high.
    reg [AW:0] delay1_q;
    reg [AW:0] delay2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay1_q <= {(AW+1){1'b0}};
            delay2_q <= {(AW+1){1'b0}};
        end else if (clear) begin
            delay1_q <= {(AW+1){1'b0}};
            delay2_q <= {(AW+1){1'b0}};
        end else begin
            delay1_q <= binary;
            delay2_q <= delay1_q;
        end
    end

    assign ptr = clear ? {(AW+1){1'b0}} : delay2_q;

endmodule
