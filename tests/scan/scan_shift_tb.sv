// Scan shift of the cssrx netlist: a pattern through every chain, recorded at both ends
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam realtime TCK_HALF = 20.0;
    localparam int      MAX_CYCLES = 65536;
    localparam int      SETTLE_CYCLES = 16;

    logic        clk_adc = 1'b0;
    logic        rst_adc_n = 1'b1;
    logic        adc_valid = 1'b0;
    logic        adc_rate = 1'b0;
    logic [11:0] adc_i = 12'h0;
    logic [11:0] adc_q = 12'h0;
    logic        clk_core_rng = 1'b0;
    logic        clk_core_dat = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        mode_data = 1'b0;
    logic        clk_tx = 1'b0;
    logic        rst_tx_n = 1'b1;
    logic [95:0] tx_din = 96'h0;
    wire  [95:0] tx_dout;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b1;
    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'h0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'h0;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    wire  [31:0] pay_data;
    wire         pay_valid;
    wire         pay_last;
    logic        pay_ready = 1'b0;
    logic        tck = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = 8'h0;
    wire  [7:0]  scan_out;

    // Functional clocks stay low, resets stay released: in test mode tck drives every root and
    // each domain reset follows its port
    cssrx dut (
        .clk_adc     (clk_adc),
        .rst_adc_n   (rst_adc_n),
        .adc_valid   (adc_valid),
        .adc_rate    (adc_rate),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .clk_core_rng(clk_core_rng),
        .clk_core_dat(clk_core_dat),
        .rst_core_n  (rst_core_n),
        .mode_data   (mode_data),
        .clk_tx      (clk_tx),
        .rst_tx_n    (rst_tx_n),
        .tx_din      (tx_din),
        .tx_dout     (tx_dout),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hreadyout),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .irq         (irq),
        .pay_data    (pay_data),
        .pay_valid   (pay_valid),
        .pay_last    (pay_last),
        .pay_ready   (pay_ready),
        .tck         (tck),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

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
