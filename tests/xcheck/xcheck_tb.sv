// Unknown outputs of the cssrx netlist after the reset of each domain, in four states
`timescale 1ns / 1ps

module xcheck_tb;

    `include "bench_common.svh"
    `include "cssrx_dut.svh"

    // Clocks, all running from the start at random phases
    initial run_clock(clk_core_rng, CORE_RNG_HALF);
    initial run_clock(clk_core_dat, CORE_DAT_HALF);
    initial run_clock(clk_adc, ADC_RNG_HALF);
    initial run_clock(hclk, HCLK_HALF);
    initial run_clock(clk_tx, TX_HALF);
    initial run_clock(tck, TCK_HALF);

    // Known stimulus on every data input
    bit streaming = 1'b0;

    always @(negedge clk_tx)
        tx_din <= {random_next(), random_next(), random_next()};

    always @(negedge clk_adc) begin
        adc_valid <= streaming;
        adc_i <= random_next();
        adc_q <= random_next();
    end

    always @(negedge hclk)
        pay_ready <= random_next() % 4 != 0;

    always @(negedge tck)
        scan_in <= random_next();

    // Output monitors
    localparam int SIGNALS = 8;
    string   names [SIGNALS] = '{"hreadyout", "hresp", "irq", "pay_valid", "pay_last", "scan_out",
                                 "tx_dout", "pay_data with pay_valid"};
    int      unknown [SIGNALS];
    realtime first_unknown [SIGNALS];
    int      samples [SIGNALS];
    bit      armed = 1'b0;

    function automatic void observe(input int index, input bit is_unknown);
        if (!armed)
            return;
        samples[index]++;
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
                $display("[%0.3f ns] ERROR %s is unknown", $realtime, names[index]);
            end
            unknown[index]++;
        end
    endfunction

    always @(negedge hclk) begin
        observe(0, $isunknown(hreadyout));
        observe(1, $isunknown(hresp));
        observe(2, $isunknown(irq));
        observe(3, $isunknown(pay_valid));
        observe(4, $isunknown(pay_last));
        observe(5, $isunknown(scan_out));
        if (pay_valid === 1'b1)
            observe(7, $isunknown(pay_data));
    end

    always @(negedge clk_tx)
        observe(6, $isunknown(tx_dout));

    // AHB-Lite, driven and read on falling hclk edges
    int unknown_reads = 0;
    int reads = 0;
    int record_window_reads = 0;
    int record_window_unknown = 0;
    int stuck = 0;

    task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
        bit completed;
        ahb_transfer(write, address, data, read_data, completed);
        if (!completed) begin
            stuck++;
            $display("[%0.3f ns] ERROR transfer to %03h never completed, so the bus is lost", $realtime, address);
            report();
        end
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1'b1, address, data, unused);
    endtask

    // The record window shows the ring's SRAM, which holds no known value where no record was
    // written, so an unknown word there is counted apart
    task automatic read_all(input string when);
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] fails;
        logic [31:0] peak;
        logic [15:0] addresses [$];
        for (logic [15:0] address = 0; address <= REG_LAST; address += 4)
            addresses.push_back(address);
        addresses.push_back(16'h04C);
        addresses.push_back(16'h400);
        addresses.push_back(REF_TABLE);
        addresses.push_back(16'h14FC);
        foreach (addresses[n]) begin
            transfer(1'b0, addresses[n], 32'h0, data);
            reads++;
            case (addresses[n])
                16'h008: status = data;
                16'h034: peak = data;
                16'h03C: fails = data;
                default: ;
            endcase
            if ($isunknown(data)) begin
                unknown_reads++;
                $display("[%0.3f ns] ERROR %s: read of %03h returns %h", $realtime, when, addresses[n], data);
            end
        end
        $display("XCHECK %s: STATUS %h, ACQ_PEAK %h, RX_FAILS %h", when, status, peak, fails);
        transfer(1'b0, RECORD_BASE, 32'h0, data);
        record_window_reads++;
        if ($isunknown(data))
            record_window_unknown++;
    endtask

    task automatic pulse_reset(input int domain);
        #(random_ns(0.0, 100.0));
        case (domain)
            0: rst_adc_n = 1'b0;
            1: rst_core_n = 1'b0;
            2: hresetn = 1'b0;
            default: rst_tx_n = 1'b0;
        endcase
        #(random_ns(200.0, 800.0));
        case (domain)
            0: rst_adc_n = 1'b1;
            1: rst_core_n = 1'b1;
            2: begin
                @(posedge hclk);
                #(1.0);
                hresetn = 1'b1;
            end
            default: rst_tx_n = 1'b1;
        endcase
    endtask

    initial begin
        static string domains [4] = '{"rst_adc_n", "rst_core_n", "hresetn", "rst_tx_n"};
        int    seed;
        if ($value$plusargs("seed=%d", seed))
            seed_random(seed);

        // Power-up reset of every domain with all clocks running
        #(2000.0);
        release_resets(300.0);
        #(1000.0);
        armed = 1'b1;
        read_all("after power-up");

        // Reception running through one acquisition search, every interrupt enabled. The
        // reference table gets known taps first, since an unwritten SRAM word would carry X
        // from the bank into acquisition.
        for (int word = 0; word < 320; word++)
            bus_write(REF_TABLE + 16'(4 * word), random_next() & 32'hFFF);
        bus_write(REG_ACQ_ROUNDS, 32'h1);
        bus_write(REG_IRQ_ENABLE, 32'h7);
        bus_write(REG_CTRL, 32'h1);
        streaming = 1'b1;
        #(60000.0);
        read_all("while receiving");

        // Each domain alone, while the others run
        for (int domain = 0; domain < 4; domain++) begin
            pulse_reset(domain);
            #(2000.0);
            if (domain == 2) begin
                bus_write(REG_ACQ_ROUNDS, 32'h1);
                bus_write(REG_IRQ_ENABLE, 32'h7);
                bus_write(REG_CTRL, 32'h1);
            end
            #(random_ns(3000.0, 6000.0));
            read_all({"after ", domains[domain]});
        end
        streaming = 1'b0;
        #(2000.0);
        report();
    end

    task automatic report();
        int total;
        total = 0;
        for (int n = 0; n < SIGNALS; n++) begin
            $display("XCHECK %s: %0d samples, %0d unknown%s", names[n], samples[n], unknown[n],
                     unknown[n] ? $sformatf(", first at %0.3f ns", first_unknown[n]) : "");
            total += unknown[n];
        end
        $display("XCHECK hrdata %0d reads, %0d unknown", reads, unknown_reads);
        $display("XCHECK record window: %0d of %0d reads unknown, from SRAM words never written",
                 record_window_unknown, record_window_reads);
        $display("XCHECK simulated %0.1f us", $realtime / 1000.0);
        if (total == 0 && unknown_reads == 0 && stuck == 0 && samples[0] > 0 && samples[6] > 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL");
        end
        $finish;
    endtask

endmodule
