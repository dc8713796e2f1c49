// Test clock mux, clk_out = test_mode ? tck : clk
module clk_test_mux (
    input  clk,
    input  tck,
    input  test_mode,
    output clk_out
);

    wire test_mode_n;
    wire clk_n;
    wire tck_n;

    // Matched NAND2 pairs keep rise and fall delays equal, so the duty
    // cycle survives the mux. Instantiated to stop synthesis restructuring.
    sg13g2_inv_2 u_inv_sel (
        .A(test_mode),
        .Y(test_mode_n)
    );

    sg13g2_nand2_2 u_nand_clk (
        .A(clk),
        .B(test_mode_n),
        .Y(clk_n)
    );

    sg13g2_nand2_2 u_nand_tck (
        .A(tck),
        .B(test_mode),
        .Y(tck_n)
    );

    sg13g2_nand2_2 u_nand_out (
        .A(clk_n),
        .B(tck_n),
        .Y(clk_out)
    );

endmodule
