// Scan shift of the cssrx netlist: a pattern through every chain, recorded at both ends
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam realtime TCK_HALF = 20.0;
    localparam int      MAX_CYCLES = 65536;
    localparam int      SETTLE_CYCLES = 16;

    `include "cssrx_dut.svh"

    // Functional clocks stay low and the port resets are released from the start: in test mode
    // tck drives every root and each domain reset follows its port
    initial begin
        rst_adc_n = 1'b1;
        rst_core_n = 1'b1;
        rst_tx_n = 1'b1;
        hresetn = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
    end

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

    // One tck cycle: rise, sample scan_out 10 ns later, fall, then the next scan_in bit 10 ns
    // after the fall, so that a chain of N flops shows bit t at scan_out in cycle t + N
    task automatic shift_cycle(input int t, input logic [7:0] data, input bit record);
        tck = 1'b1;
        #(TCK_HALF / 2.0);
        if (record)
            for (int chain = 0; chain < 8; chain++)
                seen[chain][t] = scan_out[chain];
        #(TCK_HALF / 2.0);
        tck = 1'b0;
        #(TCK_HALF / 2.0);
        scan_in = data;
        #(TCK_HALF / 2.0);
    endtask

    initial begin
        int cycles;
        int seed;
        logic [7:0] data;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2048;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (cycles > MAX_CYCLES) begin
            $error("at most %0d cycles", MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < 8; chain++)
            state[chain] = 32'h1234_5679 + 32'h0101_0101 * chain + 32'h9E37_79B9 * seed;

        // The glitch-free mux settles on tck before the first recorded cycle
        #(100.0);
        for (int t = 0; t < SETTLE_CYCLES; t++)
            shift_cycle(t, 8'h0, 1'b0);

        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < 8; chain++) begin
                pattern[chain][t] = next_bit(chain);
                data[chain] = pattern[chain][t];
            end
            shift_cycle(t, data, 1'b1);
        end

        $display("SCAN cycles %0d, tck period %0.1f ns", cycles, 2.0 * TCK_HALF);
        for (int chain = 0; chain < 8; chain++) begin
            $display("SCAN_IN %0d %s", chain, bits_text(chain, 1'b1, cycles));
            $display("SCAN_OUT %0d %s", chain, bits_text(chain, 1'b0, cycles));
        end
        $display("SCAN done");
        $finish;
    end

endmodule
