// The kit's latch-based clock gate for the proofs: the latch takes GATE or SCE while CLK is low
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg open;

    always @*
        if (!CLK)
            open = GATE | SCE;

    assign GCLK = CLK & open;

endmodule
