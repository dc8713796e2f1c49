// Mode changes on the clk_core path of the routed cssrx netlist
`timescale 1ns / 1ps
`include "core_clock_probe.svh"

module clock_path_tb;

    localparam realtime DWELL_MIN_NS = 1000.0;
    localparam realtime DWELL_MAX_NS = 3000.0;
    localparam realtime RATE_WINDOW  = 500.0;

    `include "bench_common.svh"

    logic clk_core_rng = 1'b0;
    logic clk_core_dat = 1'b0;
    logic tck = 1'b0;
    logic test_mode = 1'b0;
    logic mode_data = 1'b0;

    cssrx dut (
        .clk_core_rng(clk_core_rng),
        .clk_core_dat(clk_core_dat),
        .tck         (tck),
        .test_mode   (test_mode),
        .mode_data   (mode_data)
    );

    // Clocks and phase check
    `include "core_clocks.svh"

    initial run_clock(tck, TCK_HALF);

    `include "clock_points.svh"
    `include "clock_phase_check.svh"

    // Rate at the mux output over the end of each dwell, which shows that the mux handed over
    int rate_checks = 0;

    task automatic check_rate();
        int      first;
        int      edges;
        realtime period;
        period = mode_data ? 2.0 * CORE_DAT_HALF : 2.0 * CORE_RNG_HALF;
        first = high_phases[0];
        #(RATE_WINDOW);
        edges = high_phases[0] - first;
        rate_checks++;
        if (edges < int'(RATE_WINDOW / period) - 1 || edges > int'(RATE_WINDOW / period) + 1)
            fail($sformatf("clk_core had %0d cycles in %0.0f ns with mode_data %b, expected %0.1f",
                           edges, RATE_WINDOW, mode_data, RATE_WINDOW / period));
    endtask

    // Run
    initial begin
        int seed;
        int changes;
        if ($value$plusargs("seed=%d", seed))
            seed_random(seed);
        if (!$value$plusargs("changes=%d", changes))
            changes = 200;

        // The mux settles from any state within three cycles of each input
        #(1000.0);
        phase_armed = 1'b1;

        for (int n = 0; n < changes; n++) begin
            #(random_ns(DWELL_MIN_NS, DWELL_MAX_NS) - RATE_WINDOW);
            check_rate();
            set_mode(~mode_data);
        end
        #(DWELL_MIN_NS - RATE_WINDOW);
        check_rate();

        for (int p = 0; p < CLOCK_POINTS; p++)
            if (high_phases[p] == 0 || low_phases[p] == 0)
                fail($sformatf("no clk_core phase was measured at %s", clock_point_name[p]));

        $display("FIGURE mode_changes %0d", mode_changes);
        $display("FIGURE clk_core high phases %0d, shortest %0.3f ns at %0.3f ns, longest %0.3f ns",
                 high_phases[0], min_high[0], min_high_at[0], max_high[0]);
        $display("FIGURE clk_core low phases %0d, shortest %0.3f ns at %0.3f ns, longest %0.3f ns",
                 low_phases[0], min_low[0], min_low_at[0], max_low[0]);
        report_clock_points();
        $display("FIGURE phases under %0.1f ns %0d, unknown clk_core %0d", PHASE_LIMIT, short_phases,
                 unknown_clock);
        $display("FIGURE rate checks %0d", rate_checks);
        $display("FIGURE simulated %0.1f us", $realtime / 1000.0);
        if (errors == 0) begin
            $display("CLOCK PATH PASS");
            $finish;
        end
        $error("CLOCK PATH FAIL, %0d errors", errors);
        $finish;
    end

endmodule
