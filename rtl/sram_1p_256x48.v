// Single-port 256 x 48 SRAM with a bit mask on writes
module sram_1p_256x48 (
    input             clk,
    input             en,
    input             we,
    input      [7:0]  addr,
    input      [47:0] din,
    input      [47:0] bm,
    output reg [47:0] q
);

    wire [47:0] dout;

    // A write does not read, so the output keeps the last read word
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (en),
        .A_WEN      (we),
        .A_REN      (~we),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (bm),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (48'd0),
        .A_BIST_BM  (48'd0)
    );

    // Read data is captured at the macro pins on every edge
    always @(posedge clk) begin
        q <= dout;
    end

endmodule
