// Two-port 256 x 32 SRAM, port A writes, port B reads
module sram_2p_256x32 (
    input             clk_a,
    input             a_en,
    input      [7:0]  a_addr,
    input      [31:0] a_data,
    input             clk_b,
    input             b_en,
    input      [7:0]  b_addr,
    output reg [31:0] b_q
);

    wire [31:0] b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk_a),
        .A_MEN      (a_en),
        .A_WEN      (a_en),
        .A_REN      (1'b0),
        .A_ADDR     (a_addr),
        .A_DIN      (a_data),
        .A_DLY      (1'b1),
        .A_DOUT     (),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0),
        .B_CLK      (clk_b),
        .B_MEN      (b_en),
        .B_WEN      (1'b0),
        .B_REN      (b_en),
        .B_ADDR     (b_addr),
        .B_DIN      (32'd0),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  (32'd0)
    );

    // Read data is captured at the macro pins on every edge. The macro
    // holds its output between reads, so b_q holds too, and the capture
    // flop needs no enable on this tight path.
    always @(posedge clk_b) begin
        b_q <= b_dout;
    end

endmodule
