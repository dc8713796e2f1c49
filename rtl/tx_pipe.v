// Transmit bus pass-through, exactly two clk_tx stages
module tx_pipe (
    input         clk,
    input         rst_n,
    input  [95:0] din,
    output [95:0] dout
);

    reg [95:0] stage1_q;
    reg [95:0] stage2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 96'd0;
            stage2_q <= 96'd0;
        end else begin
            stage1_q <= din;
            stage2_q <= stage1_q;
        end
    end

    assign dout = stage2_q;

endmodule
