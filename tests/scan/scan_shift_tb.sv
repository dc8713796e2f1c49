// Scan shift of the cssrx netlist: a pattern through every chain, recorded at both ends
`timescale 1ns / 1ps
`include "core_clock_probe.svh"

module scan_shift_tb;

    localparam int      MAX_CYCLES = 65536;
    localparam int      ENTRY_CYCLES = 8;
    localparam realtime TOGGLE_MIN_NS = 200.0;
    localparam realtime TOGGLE_MAX_NS = 4000.0;

    `include "bench_common.svh"
    `include "cssrx_dut.svh"

    bit   pattern [0:7][0:MAX_CYCLES-1];
    logic seen    [0:7][0:MAX_CYCLES-1];

    int unsigned state [0:7];

    function automatic bit next_bit(input int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][0];
    endfunction

    function automatic string bits_text(input int chain, input bit from_pattern, input int cycles);
        string text;
        text = "";
        for (int t = 0; t < cycles; t++) begin
            if (from_pattern)
                text = {text, pattern[chain][t] ? "1" : "0"};
            else if (seen[chain][t] === 1'b0)
                text = {text, "0"};
            else if (seen[chain][t] === 1'b1)
                text = {text, "1"};
            else
                text = {text, "x"};
        end
        return text;
    endfunction

    // One tck cycle: rise, sample scan_out 10 ns later, fall, then the next scan_in bit and scan_en
    // 10 ns after the fall, so that a chain of N flops shows bit t at scan_out in cycle t + N
    task automatic shift_cycle(input int t, input logic [7:0] data, input logic enable, input bit record);
        tck = 1'b1;
        #(TCK_HALF / 2.0);
        if (record)
            for (int chain = 0; chain < 8; chain++)
                seen[chain][t] = scan_out[chain];
        #(TCK_HALF / 2.0);
        tck = 1'b0;
        #(TCK_HALF / 2.0);
        scan_in = data;
        scan_en = enable;
        #(TCK_HALF / 2.0);
    endtask

    // mode_data toggles at random times from the rise of test_mode to the end of the run
    bit      toggling = 1'b1;
    bit      shifting = 1'b0;
    int      toggles = 0;
    int      shift_toggles = 0;
    realtime test_mode_time = 0.0;
    logic    entry_mode_data;
    realtime shift_time = 0.0;

    // Edges of tck and of clk_core at the mux output during shift, which must be equal
    wire core_clock = `CORE_CLOCK_PROBE;
    int  tck_edges = 0;
    int  core_edges = 0;

    always @(posedge tck)
        if (shifting)
            tck_edges++;

    always @(posedge core_clock)
        if (shifting)
            core_edges++;

    initial begin
        @(posedge test_mode);
        while (toggling) begin
            #(random_ns(TOGGLE_MIN_NS, TOGGLE_MAX_NS));
            mode_data = ~mode_data;
            toggles++;
            if (shifting)
                shift_toggles++;
        end
    end

    initial begin
        int cycles;
        int seed;
        int idle_cycles;
        logic [7:0] data;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2048;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        toggling = !$test$plusargs("hold_mode_data");
        if (cycles > MAX_CYCLES) begin
            $error("at most %0d cycles", MAX_CYCLES);
            $finish;
        end
        seed_random(seed);
        for (int chain = 0; chain < 8; chain++)
            state[chain] = 32'h1234_5679 + 32'h0101_0101 * chain + 32'h9E37_79B9 * seed;
        mode_data = random_range(0, 1);

        // Functional clocks stay low. The port resets are released, and they reach the domains
        // directly once test_mode is high.
        #(100.0);
        rst_adc_n = 1'b1;
        rst_core_n = 1'b1;
        rst_tx_n = 1'b1;
        hresetn = 1'b1;

        // Test mode entry
        // test_mode rises at a random point of a running tck cycle with scan_en low. The glitch-free
        // mux then has exactly ENTRY_CYCLES rising tck edges to hand over before the first shift.
        idle_cycles = random_range(2, 6);
        for (int t = 0; t < idle_cycles; t++)
            shift_cycle(t, 8'h0, 1'b0, 1'b0);
        fork
            begin
                #(random_ns(0.001, 2.0 * TCK_HALF - 0.001));
                test_mode = 1'b1;
                test_mode_time = $realtime;
                entry_mode_data = mode_data;
            end
        join_none
        shift_cycle(0, 8'h0, 1'b0, 1'b0);
        for (int t = 0; t < ENTRY_CYCLES; t++)
            shift_cycle(t, 8'h0, t == ENTRY_CYCLES - 1, 1'b0);

        shifting = 1'b1;
        shift_time = $realtime;
        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < 8; chain++) begin
                pattern[chain][t] = next_bit(chain);
                data[chain] = pattern[chain][t];
            end
            shift_cycle(t, data, 1'b1, 1'b1);
        end
        toggling = 1'b0;
        shifting = 1'b0;

        $display("SCAN cycles %0d, tck period %0.1f ns", cycles, 2.0 * TCK_HALF);
        $display("SCAN test_mode rose at %0.3f ns with mode_data %b, first shift edge at %0.3f ns, %0d %s",
                 test_mode_time, entry_mode_data, shift_time, ENTRY_CYCLES, "tck edges between");
        $display("SCAN mode_data %s, %0d toggles, %0d of them during shift",
                 $test$plusargs("hold_mode_data") ? "held" : "toggled", toggles, shift_toggles);
        $display("SCAN clk_core rose %0d times in %0d tck cycles of shift", core_edges, tck_edges);
        for (int chain = 0; chain < 8; chain++) begin
            $display("SCAN_IN %0d %s", chain, bits_text(chain, 1'b1, cycles));
            $display("SCAN_OUT %0d %s", chain, bits_text(chain, 1'b0, cycles));
        end
        $display("SCAN done");
        $finish;
    end

endmodule
