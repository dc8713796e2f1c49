// Mode switchover of the cssrx netlist against the switchover case
`timescale 1ns / 1ps
`include "core_clock_probe.svh"

module switchover_tb;

    localparam realtime SETTLE_NS     = 16000.0;
    localparam realtime DWELL_NS      = 1000.0;
    localparam realtime RECORD_WAIT_NS = 200000.0;

    localparam int SAMPLE_DEPTH  = 1 << 19;
    localparam int RECORD_DEPTH  = 4096;
    localparam int PAYLOAD_DEPTH = 1024;
    localparam int SEGMENT_DEPTH = 32;

    `include "bench_common.svh"
    `include "cssrx_dut.svh"

    initial pay_ready = 1'b1;

    // Reporting
    bit  wrong_order = 1'b0;
    bit  finished = 1'b0;

    function automatic void note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    `include "core_clocks.svh"

    realtime adc_half = ADC_RNG_HALF;
    realtime adc_gap = 0.0;

    // clk_adc takes a new rate after its next low phase and an optional gap
    initial begin
        #(random_ns(0.0, 2.0 * ADC_RNG_HALF));
        forever begin
            clk_adc = 1'b1;
            #(adc_half);
            clk_adc = 1'b0;
            #(adc_half);
            if (adc_gap > 0.0) begin
                #(adc_gap);
                adc_gap = 0.0;
            end
        end
    end

    initial run_clock(hclk, HCLK_HALF);
    initial run_clock(clk_tx, TX_HALF);
    initial run_clock(tck, TCK_HALF);

    always @(negedge clk_tx)
        tx_din <= {random_next(), random_next(), random_next()};

    // Phase check at the mux output and at leaves of the clk_core tree
    `include "clock_points.svh"
    `include "clock_phase_check.svh"

    // Case files
    logic [47:0] setup_mem   [0:1023];
    logic [31:0] sample_mem  [0:SAMPLE_DEPTH-1];
    logic [31:0] count_mem   [0:7];
    logic [31:0] segment_mem [0:5*SEGMENT_DEPTH-1];
    logic [31:0] status_mem  [0:6*SEGMENT_DEPTH-1];
    logic [31:0] record_mem  [0:4*RECORD_DEPTH-1];
    logic [31:0] payload_mem [0:PAYLOAD_DEPTH-1];

    int setup_count = 0;
    int sample_count = 0;
    int record_count = 0;
    int word_count = 0;
    int frame_words = 1;
    int segment_count = 0;

    task automatic load_case(input string folder);
        string names[7];
        int    descriptor;
        names = '{"setup.hex", "samples.hex", "counts.hex", "segments.hex", "status.hex",
                  "records.hex", "payload.hex"};
        foreach (names[n]) begin
            descriptor = $fopen({folder, "/", names[n]}, "r");
            if (descriptor == 0) begin
                fail($sformatf("case file %s/%s is missing", folder, names[n]));
                finish_run();
            end
            $fclose(descriptor);
        end
        for (int n = 0; n < 1024; n++)
            setup_mem[n] = '1;
        $readmemh({folder, "/setup.hex"}, setup_mem);
        $readmemh({folder, "/counts.hex"}, count_mem);
        sample_count = count_mem[0];
        record_count = count_mem[1];
        word_count = count_mem[2];
        frame_words = count_mem[3];
        segment_count = count_mem[4];
        if (sample_count > SAMPLE_DEPTH || record_count > RECORD_DEPTH || word_count > PAYLOAD_DEPTH
                || segment_count > SEGMENT_DEPTH || segment_count == 0 || record_count == 0) begin
            fail($sformatf("case sizes %0d samples, %0d records, %0d words, %0d frames do not fit the bench",
                           sample_count, record_count, word_count, segment_count));
            finish_run();
        end
        $readmemh({folder, "/samples.hex"}, sample_mem, 0, sample_count - 1);
        $readmemh({folder, "/segments.hex"}, segment_mem, 0, 5 * segment_count - 1);
        $readmemh({folder, "/status.hex"}, status_mem, 0, 6 * segment_count - 1);
        $readmemh({folder, "/records.hex"}, record_mem, 0, 4 * record_count - 1);
        $readmemh({folder, "/payload.hex"}, payload_mem, 0, word_count - 1);
        while (setup_count < 1024 && setup_mem[setup_count] !== '1)
            setup_count++;
        if ($isunknown(sample_mem[sample_count - 1]) || $isunknown(record_mem[4 * record_count - 1]))
            fail("case files are shorter than counts.hex says");
        note($sformatf("case %s: %0d frames, %0d samples, %0d records, %0d payload words",
                       folder, segment_count, sample_count, record_count, word_count));
    endtask

    // AHB-Lite
    semaphore bus = new(1);
    int stuck_transfers = 0;

    task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
        bit completed;
        ahb_transfer(write, address, data, read_data, completed);
        if (!completed) begin
            stuck_transfers++;
            fail($sformatf("transfer to %03h never completed, so the bus is lost", address));
            finish_run();
        end
        if (hresp !== 1'b0)
            fail($sformatf("transfer to %03h got hresp %b", address, hresp));
        if (!write && $isunknown(read_data))
            fail($sformatf("read of %03h returned %h", address, read_data));
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
        bus.get(1);
        transfer(1'b0, address, 32'h0, data);
        bus.put(1);
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bus.get(1);
        transfer(1'b1, address, data, unused);
        bus.put(1);
    endtask

    // STATUS, with OVERRUN checked on every read
    int  status_reads = 0;
    int  overrun_reads = 0;
    bit  overrun_seen = 1'b0;

    task automatic read_status(output logic [31:0] status);
        bus_read(REG_STATUS, status);
        status_reads++;
        if (status[4] === 1'b1) begin
            overrun_reads++;
            if (!overrun_seen)
                note("STATUS.OVERRUN is set");
            overrun_seen = 1'b1;
        end
    endtask

    // Records
    int          segment_number = 0;
    int          segment_record_base = 0;
    int          segment_records = 0;
    int          records_seen = 0;
    int          record_mismatches = 0;
    logic [7:0]  local_rptr = 8'h0;
    bit          records_hold = 1'b1;
    bit          records_busy = 1'b0;

    task automatic service_records();
        logic [31:0] rec_status;
        logic [31:0] word;
        logic [31:0] got [4];
        int          index;
        bus.get(1);
        transfer(1'b0, REG_REC_STATUS, 32'h0, rec_status);
        if (rec_status[15:8] !== local_rptr)
            fail($sformatf("REC_RPTR is %0d, the bench released up to %0d", rec_status[15:8], local_rptr));
        while (rec_status[7:0] !== local_rptr && !$isunknown(rec_status)) begin
            for (int w = 0; w < 4; w++) begin
                transfer(1'b0, RECORD_BASE + 16'(16 * (local_rptr % 128) + 4 * w), 32'h0, word);
                got[w] = word;
            end
            transfer(1'b1, REG_REC_RELEASE, 32'h0, word);
            local_rptr++;
            index = segment_record_base + segment_records;
            if (!wrong_order && segment_records >= segment_mem[5 * segment_number + 1]) begin
                fail($sformatf("frame %0d: record %0d (word 0 %08h) is beyond the %0d expected", segment_number,
                               segment_records, got[0], segment_mem[5 * segment_number + 1]));
            end else if (!wrong_order) begin
                for (int w = 0; w < 4; w++) begin
                    if (got[w] !== record_mem[4 * index + w]) begin
                        record_mismatches++;
                        fail($sformatf("frame %0d record %0d word %0d is %08h, expected %08h", segment_number,
                                       segment_records, w, got[w], record_mem[4 * index + w]));
                    end
                end
            end
            segment_records++;
            records_seen++;
            transfer(1'b0, REG_REC_STATUS, 32'h0, rec_status);
        end
        bus.put(1);
    endtask

    initial begin
        forever begin
            #(random_ns(1000.0, 3000.0));
            if (!records_hold) begin
                records_busy = 1'b1;
                service_records();
                records_busy = 1'b0;
            end
        end
    end

    // Payload stream, always ready
    int segment_word_base = 0;
    int segment_words = 0;
    int words_seen = 0;

    always @(negedge hclk) begin
        if (hresetn === 1'b1 && pay_valid === 1'b1 && pay_ready) begin
            int  index;
            bit  last;
            index = segment_word_base + segment_words;
            last = (segment_words % frame_words) == frame_words - 1;
            if (!wrong_order && index >= word_count) begin
                fail($sformatf("payload word %08h is beyond the %0d words expected", pay_data, word_count));
            end else if (!wrong_order && (pay_data !== payload_mem[index] || pay_last !== last)) begin
                fail($sformatf("frame %0d payload word %0d is %08h last %b, expected %08h last %b", segment_number,
                               segment_words, pay_data, pay_last, payload_mem[index], last));
            end
            segment_words++;
            words_seen++;
        end
    end

    // Mode control
    // The stream tells when clk_adc has dropped to 32 MHz, or that a frame starts in data mode,
    // and where the next return to 64 MHz is. mode_data rises 16 us after the drop at the
    // earliest, and falls again a little ahead of the return, which waits until
    // STATUS.CORE_RATE reads 0.
    int      stream_index = 0;
    int      return_index = -1;
    bit      core_rate_low = 1'b1;
    realtime drop_time = 0.0;
    realtime pause_ns = 0.0;
    int      pauses = 0;
    event    dropped;
    realtime longest_poll = 0.0;

    task automatic wait_core_rate_low();
        logic [31:0] status;
        realtime     start;
        start = $realtime;
        do begin
            #(random_ns(0.0, 100.0));
            read_status(status);
        end while (status[0] !== 1'b0 && $realtime - start < 50000.0);
        if (status[0] !== 1'b0)
            fail("STATUS.CORE_RATE stayed 1 for 50 us after mode_data fell");
        if ($realtime - start > longest_poll)
            longest_poll = $realtime - start;
    endtask

    initial begin
        forever begin
            @(dropped);
            if (mode_data !== 1'b1) begin
                if (drop_time + SETTLE_NS > $realtime)
                    #(drop_time + SETTLE_NS - $realtime);
                #(random_ns(0.0, 1500.0));
                set_mode(1'b1);
            end
            #(DWELL_NS + random_ns(0.0, 2000.0));
            if (return_index >= 0) begin
                int lead;
                lead = random_range(0, 64);
                wait (stream_index >= return_index - lead);
                set_mode(1'b0);
                wait_core_rate_low();
                core_rate_low = 1'b1;
            end
        end
    end

    // Sample stream
    int          taken = 0;
    logic [31:0] bench_crc = 32'hFFFF_FFFF;
    int          bench_count = 0;

    function automatic logic [31:0] crc_sample(input logic [31:0] crc, input logic [23:0] sample);
        for (int b = 0; b < 24; b++)
            crc = ((crc ^ sample[b]) & 1) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    function automatic int next_change(input int from, input int stop);
        for (int k = from + 1; k < stop; k++)
            if (sample_mem[k][24] !== sample_mem[from][24])
                return k;
        return -1;
    endfunction

    task automatic change_adc_rate(input logic rate);
        adc_half = rate ? ADC_DAT_HALF : ADC_RNG_HALF;
        adc_gap = random_ns(0.0, 200.0);
    endtask

    task automatic present(input int k);
        adc_valid = 1'b1;
        adc_rate = sample_mem[k][24];
        adc_q = sample_mem[k][23:12];
        adc_i = sample_mem[k][11:0];
        bench_crc = crc_sample(bench_crc, sample_mem[k][23:0]);
        bench_count++;
        stream_index = k;
    endtask

    // The segment starts with clk_adc and mode_data already at its first rate
    task automatic stream_segment(input int first, input int stop, input int wrong_at);
        logic rate;
        int   change;
        realtime pause_start;
        rate = sample_mem[first][24];
        change = next_change(first, stop);
        if (rate && !wrong_order) begin
            return_index = change;
            core_rate_low = 1'b0;
            -> dropped;
        end
        for (int k = first; k < stop; k++) begin
            @(negedge clk_adc);
            if (k == wrong_at) begin
                note("wrong order: mode_data rises 16 us ahead of the drop to 32 MHz");
                set_mode(1'b1);
            end
            if (k == change) begin
                rate = sample_mem[k][24];
                change = next_change(k, stop);
                if (rate) begin
                    return_index = change;
                    core_rate_low = 1'b0;
                    change_adc_rate(1'b1);
                    present(k);
                    @(posedge clk_adc);
                    drop_time = $realtime;
                    if (!wrong_order)
                        -> dropped;
                    continue;
                end
                if (!core_rate_low) begin
                    adc_valid = 1'b0;
                    pause_start = $realtime;
                    pauses++;
                    stream_index = k;
                    wait (core_rate_low);
                    @(negedge clk_adc);
                    pause_ns += $realtime - pause_start;
                end
                change_adc_rate(1'b0);
            end
            present(k);
        end
        @(negedge clk_adc);
        adc_valid = 1'b0;
    endtask

    // End of a frame: all records and words in, then status against the model and the bench
    task automatic check_segment(input int number);
        logic [31:0] value;
        realtime     start;
        int          expected_records;
        int          expected_words;
        expected_records = segment_mem[5 * number + 1];
        expected_words = segment_mem[5 * number + 2];
        start = $realtime;
        while ((segment_records < expected_records || segment_words < expected_words)
                && $realtime - start < RECORD_WAIT_NS)
            #(2000.0);
        #(10000.0);
        records_hold = 1'b1;
        wait (!records_busy);
        service_records();
        if (segment_records != expected_records)
            fail($sformatf("frame %0d: %0d records, expected %0d", number, segment_records, expected_records));
        if (segment_words != expected_words)
            fail($sformatf("frame %0d: %0d payload words, expected %0d", number, segment_words, expected_words));

        bus_read(REG_CAP_COUNT, value);
        if (value !== bench_count)
            fail($sformatf("frame %0d: CAP_COUNT is %0d, the bench sent %0d", number, value, bench_count));
        if (value !== status_mem[6 * number])
            fail($sformatf("frame %0d: CAP_COUNT is %0d, the model counts %0d", number, value, status_mem[6 * number]));
        bus_read(REG_CAP_CRC, value);
        if (value !== bench_crc)
            fail($sformatf("frame %0d: CAP_CRC is %08h, the bench computes %08h", number, value, bench_crc));
        if (value !== status_mem[6 * number + 1])
            fail($sformatf("frame %0d: CAP_CRC is %08h, the model gives %08h", number, value, status_mem[6 * number + 1]));
        bus_read(REG_FIFO_OVERFLOWS, value);
        if (value !== 32'h0)
            fail($sformatf("frame %0d: FIFO_OVERFLOWS is %0d", number, value));
        check_model_register(number, REG_ACQ_PEAK, 2, "ACQ_PEAK");
        check_model_register(number, REG_ACQ_PEAK_VALUE, 3, "ACQ_PEAK_VALUE");
        check_model_register(number, REG_SLOT_CYCLES, 4, "SLOT_CYCLES");
        check_model_register(number, REG_RX_FAILS, 5, "RX_FAILS");
        read_status(value);
        note($sformatf("frame %0d done: %0d samples, %0d records, %0d words, %0d mode changes so far, OVERRUN %b",
                       number, bench_count, segment_records, segment_words, mode_changes, value[4]));
    endtask

    task automatic check_model_register(input int number, input logic [15:0] address, input int slot,
                                        input string name);
        logic [31:0] value;
        bus_read(address, value);
        if (value !== status_mem[6 * number + slot])
            fail($sformatf("frame %0d: %s is %08h, the model gives %08h", number, name, value,
                           status_mem[6 * number + slot]));
    endtask

    // Between frames: the mode change into the next frame's rate, with a core reset at a random
    // time, half of the time close enough to mode_data to land in the mux hand-over
    int core_resets = 0;

    realtime reset_time = 0.0;
    realtime reset_width = 0.0;

    task automatic core_reset_pulse(input realtime near);
        realtime at;
        realtime width;
        if (random_range(0, 1) == 0)
            at = near + random_ns(-50.0, 150.0);
        else
            at = near + random_ns(-3000.0, 3000.0);
        if (at > $realtime)
            #(at - $realtime);
        width = random_ns(2.0, 500.0);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
        core_resets++;
        reset_time = $realtime - width;
        reset_width = width;
    endtask

    task automatic change_between(input logic rate);
        realtime planned;
        logic [31:0] value;
        #(random_ns(0.0, 2000.0));
        if (rate) begin
            @(negedge clk_adc);
            change_adc_rate(1'b1);
            @(posedge clk_adc);
            planned = $realtime + SETTLE_NS + random_ns(0.0, 1500.0);
            fork
                core_reset_pulse(planned);
                begin
                    #(planned - $realtime);
                    set_mode(1'b1);
                end
            join
        end else begin
            planned = $realtime + random_ns(3000.0, 4000.0);
            fork
                core_reset_pulse(planned);
                begin
                    #(planned - $realtime);
                    set_mode(1'b0);
                    wait_core_rate_low();
                end
            join
            wait_core_rate_low();
            @(negedge clk_adc);
            change_adc_rate(1'b0);
        end
        note($sformatf("core reset %0d, %0.3f ns wide, asserted %0.3f ns from mode_data %s", core_resets,
                       reset_width, reset_time - mode_time, rate ? "rising" : "falling"));

        // The configuration and the FIFO's clear handshake settle before the next frame
        #(random_ns(4000.0, 6000.0));
        bus_read(REG_REC_STATUS, value);
        if (value[15:0] !== 16'h0)
            fail($sformatf("REC_STATUS is %08h after a core reset, expected both pointers 0", value));
        local_rptr = value[15:8];
        bus_read(REG_CAP_COUNT, value);
        if (value !== 32'h0)
            fail($sformatf("CAP_COUNT is %0d after a core reset", value));
        bus_read(REG_CAP_CRC, value);
        if (value !== 32'hFFFF_FFFF)
            fail($sformatf("CAP_CRC is %08h after a core reset", value));
        read_status(value);
        core_rate_low = !rate;
    endtask

    // Run
    realtime deadline_us = 40000.0;

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("FIGURE mode_changes %0d", mode_changes);
        $display("FIGURE core_resets %0d", core_resets);
        $display("FIGURE samples %0d", taken);
        $display("FIGURE records %0d of %0d, mismatches %0d", records_seen, record_count, record_mismatches);
        $display("FIGURE payload_words %0d of %0d", words_seen, word_count);
        $display("FIGURE clk_core high phases %0d, shortest %0.3f ns at %0.3f ns, longest %0.3f ns",
                 high_phases[0], min_high[0], min_high_at[0], max_high[0]);
        $display("FIGURE clk_core low phases %0d, shortest %0.3f ns at %0.3f ns, longest %0.3f ns",
                 low_phases[0], min_low[0], min_low_at[0], max_low[0]);
        report_clock_points();
        $display("FIGURE phases under %0.1f ns %0d, unknown clk_core %0d", PHASE_LIMIT, short_phases, unknown_clock);
        $display("FIGURE stream pauses %0d, %0.0f ns in all; longest CORE_RATE wait %0.0f ns", pauses, pause_ns,
                 longest_poll);
        $display("FIGURE status reads %0d, with OVERRUN %0d", status_reads, overrun_reads);
        $display("FIGURE simulated %0.1f us", $realtime / 1000.0);
        if (errors == 0) begin
            $display("%s PASS", wrong_order ? "WRONG ORDER" : "SWITCHOVER");
            $finish;
        end
        $error("%s FAIL, %0d errors", wrong_order ? "WRONG ORDER" : "SWITCHOVER", errors);
        $finish;
    endtask

    initial begin
        void'($value$plusargs("deadline_us=%f", deadline_us));
        #(deadline_us * 1000.0);
        fail($sformatf("watchdog: the run is still going after %0.0f us", deadline_us));
        finish_run();
    end

    initial begin
        string folder;
        int    seed;
        int    first;
        int    wrong_at;
        int    stop;
        logic [31:0] value;

        if (!$value$plusargs("case=%s", folder))
            folder = "tests/cases/switchover";
        if ($value$plusargs("seed=%d", seed))
            seed_random(seed);
        wrong_order = $test$plusargs("wrong_order");
        load_case(folder);

        // Power-up: both core inputs run with mode_data low before the core reset is released
        mode_data = 1'b0;
        #(1000.0);
        phase_armed = 1'b1;
        #(random_ns(500.0, 1500.0));
        release_resets(500.0);
        #(2000.0);

        for (int n = 0; n < setup_count; n++)
            bus_write(setup_mem[n][47:32], setup_mem[n][31:0]);
        #(2000.0);
        bus_read(REG_CTRL, value);
        if (value[0] !== 1'b1)
            fail("RX_EN does not read back as set");
        records_hold = 1'b0;
        note($sformatf("setup done, %0d writes", setup_count));

        first = 0;
        for (int n = 0; n < segment_count; n++) begin
            logic rate;
            segment_number = n;
            stop = first + segment_mem[5 * n];
            rate = sample_mem[first][24];
            if (n > 0) begin
                records_hold = 1'b1;
                wait (!records_busy);
                change_between(rate);
                segment_record_base += segment_mem[5 * (n - 1) + 1];
                segment_word_base += segment_mem[5 * (n - 1) + 2];
                segment_records = 0;
                segment_words = 0;
                records_hold = 1'b0;
            end else if (rate) begin
                fail("the first frame must start in ranging mode");
            end
            bench_crc = 32'hFFFF_FFFF;
            bench_count = 0;

            wrong_at = -1;
            if (wrong_order) begin
                wrong_at = next_change(first, stop) - 1024;
                stop = wrong_at + 1024 + 500;
                if (wrong_at <= first)
                    fail("the case has no rate change far enough into the first frame for the wrong order");
            end
            stream_segment(first, stop, wrong_at);
            taken += bench_count;
            if (wrong_order) begin
                realtime start;
                start = $realtime;
                while (!overrun_seen && $realtime - start < 100000.0) begin
                    #(1000.0);
                    read_status(value);
                end
                $display("FIGURE wrong_order overrun %b", overrun_seen);
                if (overrun_seen) begin
                    note("STATUS.OVERRUN rose after mode_data rose ahead of clk_adc, as it must");
                    finish_run();
                end
                fail("STATUS.OVERRUN stayed clear with mode_data raised 16 us ahead of the drop to 32 MHz");
                finish_run();
            end
            check_segment(n);
            first += segment_mem[5 * n];
        end

        if (overrun_seen)
            fail("STATUS.OVERRUN was set in the run");
        if (mode_changes < 200)
            fail($sformatf("only %0d mode changes", mode_changes));
        if (stuck_transfers != 0)
            fail($sformatf("%0d AHB transfers never completed", stuck_transfers));
        for (int p = 0; p < CLOCK_POINTS; p++)
            if (high_phases[p] == 0 || low_phases[p] == 0)
                fail($sformatf("no clk_core phase was measured at %s", clock_point_name[p]));
        finish_run();
    end

endmodule
