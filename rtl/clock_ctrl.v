// Clock roots and domain resets
module clock_ctrl (
    input  clk_core_rng,
    input  clk_core_dat,
    input  clk_adc,
    input  hclk,
    input  clk_tx,
    input  tck,
    input  test_mode,
    input  mode_data,
    input  rst_core_n,
    input  rst_adc_n,
    input  hresetn,
    input  rst_tx_n,
    output clk_core,
    output clk_adc_g,
    output hclk_g,
    output clk_tx_g,
    output rst_core_s_n,
    output rst_adc_s_n,
    output rst_hclk_s_n,
    output rst_tx_s_n,
    output core_rate_raw
);

    // Test clock muxes
    wire clk_rng_t;
    wire clk_dat_t;

    clk_test_mux u_tmux_rng (
        .clk      (clk_core_rng),
        .tck      (tck),
        .test_mode(test_mode),
        .clk_out  (clk_rng_t)
    );

    clk_test_mux u_tmux_dat (
        .clk      (clk_core_dat),
        .tck      (tck),
        .test_mode(test_mode),
        .clk_out  (clk_dat_t)
    );

    clk_test_mux u_tmux_adc (
        .clk      (clk_adc),
        .tck      (tck),
        .test_mode(test_mode),
        .clk_out  (clk_adc_g)
    );

    clk_test_mux u_tmux_hclk (
        .clk      (hclk),
        .tck      (tck),
        .test_mode(test_mode),
        .clk_out  (hclk_g)
    );

    clk_test_mux u_tmux_tx (
        .clk      (clk_tx),
        .tck      (tck),
        .test_mode(test_mode),
        .clk_out  (clk_tx_g)
    );

    // Core clock select
    // Test mode holds the select on the ranging side. Both mux inputs carry tck then, and a
    // toggling mode_data would otherwise stop clk_core for a handover in the middle of a shift.
    wire core_select = mode_data & ~test_mode;

    clk_gf_mux u_core_mux (
        .clk_rng   (clk_rng_t),
        .clk_dat   (clk_dat_t),
        .sel       (core_select),
        .clk_out   (clk_core),
        .dat_active(core_rate_raw)
    );

    // Domain resets
    reset_sync u_rst_core (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_core_s_n)
    );

    reset_sync u_rst_adc (
        .clk      (clk_adc_g),
        .rst_in_n (rst_adc_n),
        .test_mode(test_mode),
        .rst_out_n(rst_adc_s_n)
    );

    // The fabric releases hresetn synchronously to hclk, as AMBA requires, so it is used as it
    // comes and a transfer in the first cycle after the release is served.
    assign rst_hclk_s_n = hresetn;

    reset_sync u_rst_tx (
        .clk      (clk_tx_g),
        .rst_in_n (rst_tx_n),
        .test_mode(test_mode),
        .rst_out_n(rst_tx_s_n)
    );

endmodule
