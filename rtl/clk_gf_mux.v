// Glitch-free mux of the two core clocks. Each input has a two-flop enable
// chain on its falling edge, and a chain raises its enable only once the
// other enable has dropped, so the output rests low between the two clocks.
// The flops have no reset, because a reset could cut a clock phase short,
// and they settle from any state within three cycles of each input.
module clk_gf_mux (
    input  clk_rng,
    input  clk_dat,
    input  sel,
    output clk_out,
    output dat_active
);

    reg rng_sync_q;
    reg rng_en_q;
    reg dat_sync_q;
    reg dat_en_q;

    // sel and the other enable are asynchronous here, so the first flop of
    // each chain is a synchronizer stage
    always @(negedge clk_rng) begin
        rng_sync_q <= ~sel & ~dat_en_q;
        rng_en_q   <= rng_sync_q;
    end

    always @(negedge clk_dat) begin
        dat_sync_q <= sel & ~rng_en_q;
        dat_en_q   <= dat_sync_q;
    end

    // Output stage
    wire rng_gated_n;
    wire dat_gated_n;

    sg13g2_nand2_2 u_nand_rng (
        .A(clk_rng),
        .B(rng_en_q),
        .Y(rng_gated_n)
    );

    sg13g2_nand2_2 u_nand_dat (
        .A(clk_dat),
        .B(dat_en_q),
        .Y(dat_gated_n)
    );

    sg13g2_nand2_2 u_nand_out (
        .A(rng_gated_n),
        .B(dat_gated_n),
        .Y(clk_out)
    );

    assign dat_active = dat_en_q;

endmodule
