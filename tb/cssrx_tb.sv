// Self-checking top-level testbench of cssrx. +test=NAME picks the run, most of which
// stream a case of tests/cases; every run ends with BENCH PASS or BENCH FAIL.
`timescale 1ns / 1ps

module cssrx_tb;

    import cssrx_tb_pkg::*;

    // Clock half periods in ns
    localparam realtime CORE_RNG_HALF = 3.846;
    localparam realtime CORE_DAT_HALF = 7.6925;
    localparam realtime ADC_RNG_HALF  = 7.8125;
    localparam realtime ADC_DAT_HALF  = 15.625;
    localparam realtime HCLK_HALF     = 10.0;
    localparam realtime TX_HALF       = 7.8125;
    localparam realtime TCK_HALF      = 20.0;

    localparam realtime SYMBOL_NS = 6000.0;
    localparam realtime DATA_MODE_DELAY_NS = 16500.0;

    localparam int SAMPLE_DEPTH  = 262144;
    localparam int OFFER_DEPTH   = 262144;
    localparam int SETUP_DEPTH   = 1024;
    localparam int RECORD_DEPTH  = 2048;
    localparam int PAYLOAD_DEPTH = 1024;
    localparam int MAX_MESSAGES  = 25;

    // Ports of the design
    logic        clk_adc;
    logic        rst_adc_n;
    logic        adc_valid;
    logic        adc_rate;
    logic [11:0] adc_i;
    logic [11:0] adc_q;
    logic        clk_core_rng;
    logic        clk_core_dat;
    logic        rst_core_n;
    logic        mode_data;
    logic        clk_tx;
    logic        rst_tx_n;
    logic [95:0] tx_din;
    wire  [95:0] tx_dout;
    logic        hclk;
    logic        hresetn;
    wire         hsel;
    wire  [15:0] haddr;
    wire  [1:0]  htrans;
    wire         hwrite;
    wire  [2:0]  hsize;
    wire  [31:0] hwdata;
    wire         hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    wire  [31:0] pay_data;
    wire         pay_valid;
    wire         pay_last;
    logic        pay_ready;
    logic        tck;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    // One slave on the bus, so hready follows hreadyout unless a test holds it low
    logic hready_hold;
    int   hready_hold_cycles = 0;
    assign hready = hready_hold ? 1'b0 : hreadyout;

    always @(negedge hclk) begin
        if (hready_hold_cycles > 0) begin
            hready_hold_cycles--;
            if (hready_hold_cycles == 0)
                hready_hold = 1'b0;
        end
    end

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
        .hready      (hready),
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

    cssrx_ahb_master u_ahb (
        .hclk     (hclk),
        .hready   (hready),
        .hreadyout(hreadyout),
        .hresp    (hresp),
        .hrdata   (hrdata),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata)
    );

    // ------------------------------------------------------------------
    // Run control and reporting
    // ------------------------------------------------------------------

    string       test_name = "";
    string       case_root = cases_beside_bench();
    int unsigned seed = 1;
    int unsigned random_state = 32'h1234_5678;
    int          errors = 0;
    bit          configured = 1'b0;
    realtime     deadline = 4.0e6;
    realtime     core_rng_half = CORE_RNG_HALF;
    int          tx_reset_pulses = 0;

    // The cases in tests/cases next to the folder of this file, so that a patched copy of the
    // bench reads the copy's cases
    function automatic string cases_beside_bench();
        string path;
        int    slashes;
        path = `__FILE__;
        slashes = 0;
        for (int n = path.len() - 1; n >= 0; n--) begin
            if (path[n] == "/")
                slashes++;
            if (slashes == 2)
                return {path.substr(0, n), "tests/cases"};
        end
        return "tests/cases";
    endfunction

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % unsigned'(high - low + 1));
    endfunction

    // A conditional of two string literals pads the shorter one, so pick between strings
    function automatic string choose(input bit condition, input string when_true, input string when_false);
        return condition ? when_true : when_false;
    endfunction

    function automatic string now_text();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    function automatic void fail(input string message);
        errors++;
        if (errors <= MAX_MESSAGES)
            $display("[%s] ERROR %s", now_text(), message);
        if (errors == MAX_MESSAGES)
            $display("[%s] further errors are counted but not shown", now_text());
    endfunction

    function automatic void note(input string message);
        $display("[%s] %s", now_text(), message);
    endfunction

    // The clock gate and slot finisher checks are bound into the design by tb/cssrx_watch.sv.
    // Only the extra bench of the sign-off builds that file in, because the design's own bench
    // must not reach inside dut and also runs on the netlists, where no RTL module is left to
    // bind to.
`ifdef CSSRX_WATCH
    localparam bit WATCHED = 1'b1;
`else
    localparam bit WATCHED = 1'b0;
`endif

    function automatic void report_watch();
        int     lane_gates;
        longint lane_idle_cycles;
        if (!WATCHED) begin
            note("clock gate and slot finisher checks are off: this build has no cssrx_watch.sv");
            return;
        end

        // Each lane group has exactly one gate of its own
        lane_gates = 0;
        lane_idle_cycles = 0;
        for (int group = 0; group < LANE_GROUPS; group++) begin
            if (!lane_group_gates.exists(group)) begin
                fail($sformatf("lane group %0d has no clock gate of its own at dut.u_bank.g_group[%0d].u_cg.u_cell",
                               group, group));
            end else begin
                lane_gates += lane_group_gates[group];
                if (lane_group_gates[group] != 1)
                    fail($sformatf("lane group %0d has %0d clock gates", group, lane_group_gates[group]));
                else if (!lane_group_idle_cycles.exists(group))
                    fail($sformatf("the clock gate of lane group %0d was never seen idle", group));
                else
                    lane_idle_cycles += lane_group_idle_cycles[group];
            end
        end
        foreach (lane_group_gates[group])
            if (group >= LANE_GROUPS)
                fail($sformatf("a clock gate stands at lane group %0d, and the design has %0d groups", group,
                               LANE_GROUPS));

        if (gate_idle_edges != 0)
            fail($sformatf("%0d gated clock edges came after an idle cycle", gate_idle_edges));
        foreach (gate_closed_cycles[place])
            if (gate_closed_cycles[place] == 0)
                fail($sformatf("clock gate %s was never closed with the port resets released", place));
        note($sformatf("clock gates: %0d in the lane groups and %0d elsewhere, %0d idle cycles (%0d in the lane groups), %0d gated edges, %0d of them after an idle cycle",
                       lane_gates, other_gates.size(), gate_idle_cycles, lane_idle_cycles,
                       gate_busy_edges + gate_idle_edges, gate_idle_edges));
        foreach (other_gates[n])
            note($sformatf("other clock gate %s", other_gates[n]));
        if (hierarchy_marks != 0 && finisher_watchers != 1)
            fail($sformatf("%0d slot finisher checks are bound in the RTL, expected one", finisher_watchers));
        else if (finisher_watchers == 0)
            note("slot finisher checks: no symbol_stage instance to bind to, the design is flat here");
        else if (hand_overs < 2)
            note($sformatf("slot finisher checks: %0d hand-overs, %0d session ends", hand_overs, session_ends));
        else
            note($sformatf("slot finisher checks: %0d hand-overs at least %0d cycles apart, %0d session ends",
                           hand_overs, closest_hand_over, session_ends));
    endfunction

    task automatic finish_run();
        check_open_frame();
        report_watch();
        if (u_ahb.stuck_transfers != 0) begin
            $display("[%s] ERROR %0d AHB transfers never completed", now_text(), u_ahb.stuck_transfers);
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Watchdog on simulated time, so that a run that hangs still ends as a failure
    initial begin
        wait (configured);
        forever begin
            #10000;
            if ($realtime > deadline) begin
                $display("[%s] ERROR watchdog: run %s still going at its limit of %0.0f ns", now_text(), test_name,
                         deadline);
                errors++;
                finish_run();
            end
        end
    end

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    realtime adc_half = ADC_RNG_HALF;
    bit      core_clocks_run = 1'b1;
    bit      quiet_clocks = 1'b0;
    bit      clocks_follow_tck = 1'b0;

    // clk_tx and tck alone stand still, also in data mode
    bit      side_quiet = 1'b0;

    // The core clock input that mode_data does not select idles once the mux has settled, unless
    // the run changes modes. Long streams without software also stop hclk and run clk_adc at half
    // the ranging clock, on its edges, so that the simulator has fewer time steps to take.
    bit      mode_changes = 1'b0;
    bit      rng_idle = 1'b0;
    bit      dat_idle = 1'b0;
    bit      fabric_quiet = 1'b0;
    bit      adc_follows_core = 1'b0;

    initial begin
        clk_core_rng = 1'b0;
        wait (configured);
        #(0.1 + 0.001 * random_range(0, 7000));
        forever begin
            if (clocks_follow_tck) begin
                @(tck);
                clk_core_rng = tck;
            end else begin
                if (!core_clocks_run || rng_idle)
                    wait (core_clocks_run && !rng_idle);
                clk_core_rng = 1'b1;
                #(core_rng_half);
                clk_core_rng = 1'b0;
                #(core_rng_half);
            end
        end
    end

    initial begin
        clk_core_dat = 1'b0;
        wait (configured);
        #(0.1 + 0.001 * random_range(0, 15000));
        forever begin
            if (clocks_follow_tck) begin
                @(tck);
                clk_core_dat = tck;
            end else begin
                if (!core_clocks_run || quiet_clocks || dat_idle)
                    wait (core_clocks_run && !quiet_clocks && !dat_idle);
                clk_core_dat = 1'b1;
                #(CORE_DAT_HALF);
                clk_core_dat = 1'b0;
                #(CORE_DAT_HALF);
            end
        end
    end

    initial begin
        clk_adc = 1'b0;
        wait (configured);
        #(0.1 + 0.001 * random_range(0, 15000));
        forever begin
            if (clocks_follow_tck) begin
                @(tck);
                clk_adc = tck;
            end else if (adc_follows_core) begin
                if (mode_data)
                    @(posedge clk_core_dat);
                else
                    @(posedge clk_core_rng);
                clk_adc = 1'b1;
                if (mode_data)
                    @(posedge clk_core_dat);
                else
                    @(posedge clk_core_rng);
                clk_adc = 1'b0;
            end else begin
                clk_adc = 1'b1;
                #(adc_half);
                clk_adc = 1'b0;
                #(adc_half);
            end
        end
    end

    initial begin
        hclk = 1'b0;
        wait (configured);
        #(0.1 + 0.001 * random_range(0, 19000));
        forever begin
            if (clocks_follow_tck) begin
                @(tck);
                hclk = tck;
            end else begin
                if (fabric_quiet)
                    wait (!fabric_quiet);
                hclk = 1'b1;
                #(HCLK_HALF);
                hclk = 1'b0;
                #(HCLK_HALF);
            end
        end
    end

    // clk_tx keeps the phase of clk_adc and tck that of hclk. Neither pair meets in the
    // block outside test mode, and edges that coincide save the simulator a time step each.
    initial begin
        clk_tx = 1'b0;
        wait (configured);
        @(posedge clk_adc);
        forever begin
            if (clocks_follow_tck) begin
                @(tck);
                clk_tx = tck;
            end else begin
                if (quiet_clocks || side_quiet) begin
                    wait (!quiet_clocks && !side_quiet);
                    @(posedge clk_adc);
                end
                clk_tx = 1'b1;
                #(TX_HALF);
                clk_tx = 1'b0;
                #(TX_HALF);
            end
        end
    end

    // tck runs in every test although test_mode stays low
    initial begin
        tck = 1'b0;
        wait (configured);
        @(posedge hclk);
        forever begin
            if (quiet_clocks || side_quiet) begin
                wait (!quiet_clocks && !side_quiet);
                @(posedge hclk);
            end
            tck = 1'b1;
            #(TCK_HALF);
            tck = 1'b0;
            #(TCK_HALF);
        end
    end

    task automatic hclk_cycles(input int count);
        repeat (count) @(negedge hclk);
    endtask

    task automatic wait_ns(input realtime delay);
        #(delay);
        @(negedge hclk);
    endtask

    // ------------------------------------------------------------------
    // Test case files
    // ------------------------------------------------------------------

    logic [47:0] setup_mem   [0:SETUP_DEPTH-1];
    logic [31:0] sample_mem  [0:SAMPLE_DEPTH-1];
    logic [31:0] count_mem   [0:7];
    logic [31:0] record_mem  [0:4*RECORD_DEPTH-1];
    logic [31:0] payload_mem [0:PAYLOAD_DEPTH-1];
    int          frame_of    [0:PAYLOAD_DEPTH-1];
    bit          frame_last  [0:PAYLOAD_DEPTH-1];
    int          frame_search = 0;
    logic [31:0] status_mem  [0:7];

    int  setup_count = 0;
    int  sample_count = 0;
    int  expected_records = 0;
    int  expected_words = 0;
    int  payload_words = 1;

    function automatic bit file_exists(input string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        string files[6];
        bit    missing;
        int    errors_before;
        errors_before = errors;
        folder = {case_root, "/", name};
        files = '{"setup.hex", "samples.hex", "counts.hex", "records.hex", "payload.hex", "status.hex"};
        missing = 1'b0;
        foreach (files[n]) begin
            if (!file_exists({folder, "/", files[n]})) begin
                fail($sformatf("case file %s/%s is missing", folder, files[n]));
                missing = 1'b1;
            end
        end
        if (missing) begin
            finish_run();
        end

        // Sentinels mark the end of the lines read
        for (int n = 0; n < SETUP_DEPTH; n++)
            setup_mem[n] = 48'hFFFF_FFFF_FFFF;
        for (int n = 0; n < SAMPLE_DEPTH; n++)
            sample_mem[n] = 32'hFFFF_FFFF;
        for (int n = 0; n < 8; n++) begin
            count_mem[n] = 32'h0;
            status_mem[n] = 32'h0;
        end

        $readmemh({folder, "/setup.hex"}, setup_mem);
        $readmemh({folder, "/samples.hex"}, sample_mem);
        $readmemh({folder, "/counts.hex"}, count_mem);
        $readmemh({folder, "/status.hex"}, status_mem);

        sample_count = int'(count_mem[0]);
        expected_records = int'(count_mem[1]);
        expected_words = int'(count_mem[2]);
        payload_words = int'(count_mem[3]);
        if (expected_records > 0)
            $readmemh({folder, "/records.hex"}, record_mem, 0, 4 * expected_records - 1);
        if (expected_words > 0)
            $readmemh({folder, "/payload.hex"}, payload_mem, 0, expected_words - 1);
        for (int k = 0; k < expected_words && k < PAYLOAD_DEPTH; k++) begin
            frame_of[k] = k / payload_words;
            frame_last[k] = k % payload_words == payload_words - 1;
        end
        frame_search = 0;

        setup_count = 0;
        while (setup_count < SETUP_DEPTH && setup_mem[setup_count] != 48'hFFFF_FFFF_FFFF)
            setup_count++;

        if (sample_count <= 0 || sample_count > SAMPLE_DEPTH || sample_mem[sample_count - 1] == 32'hFFFF_FFFF)
            fail($sformatf("case %s: counts.hex gives %0d samples, samples.hex has fewer", name, sample_count));
        else if (sample_count < SAMPLE_DEPTH && sample_mem[sample_count] != 32'hFFFF_FFFF)
            fail($sformatf("case %s: samples.hex has more than the %0d samples of counts.hex", name, sample_count));
        if (expected_records > RECORD_DEPTH || expected_words > PAYLOAD_DEPTH)
            fail($sformatf("case %s: %0d records or %0d payload words exceed the bench's arrays", name,
                           expected_records, expected_words));
        if (setup_count == 0 || setup_mem[setup_count - 1][47:32] != REG_CTRL
                || (setup_mem[setup_count - 1][31:0] & CTRL_RX_EN) == 0)
            fail($sformatf("case %s: setup.hex does not end with a CTRL write that sets RX_EN", name));
        if (errors != errors_before)
            finish_run();

        note($sformatf("case %s: %0d setup writes, %0d samples, %0d records, %0d payload words (%0d a frame)",
                       name, setup_count, sample_count, expected_records, expected_words, payload_words));
    endtask

    // ------------------------------------------------------------------
    // Bus access with the wait states and responses of the register map
    // ------------------------------------------------------------------

    function automatic bit is_register(input logic [15:0] address);
        return address <= REG_PAY_STATUS;
    endfunction

    function automatic bit is_record_window(input logic [15:0] address);
        return address >= RECORD_BASE && address <= 16'h0FFC;
    endfunction

    // All register traffic goes through one process, so that the transfer code and its
    // checks exist once and are not copied into every caller.
    localparam int PORT_READ   = 0;
    localparam int PORT_WRITE  = 1;
    localparam int PORT_EXPECT = 2;
    localparam int PORT_POLL   = 3;
    localparam int PORT_RAW    = 4;
    localparam int PORT_PAIR   = 5;

    int          port_kind = PORT_READ;
    logic        port_write = 1'b0;
    logic [2:0]  port_size = 3'd2;
    logic [15:0] port_address = 16'h0;
    logic [15:0] port_address1 = 16'h0;
    logic [31:0] port_data = 32'h0;
    logic [31:0] port_data1 = 32'h0;
    logic [31:0] port_mask = 32'h0;
    realtime     port_limit = 0.0;
    string       port_context = "";
    bit          port_immediate = 1'b0;
    logic [31:0] port_result = 32'h0;
    int          port_waits = 0;
    int          port_waits1 = 0;
    logic        port_error = 1'b0;
    logic        port_first = 1'b0;
    bit          port_seen = 1'b0;
    int          port_requests = 0;
    int          port_served = 0;

    task automatic port_call(input int kind, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input string context_text);
        port_kind = kind;
        port_address = address;
        port_data = data;
        port_mask = mask;
        port_context = context_text;
        port_requests++;
        wait (port_served == port_requests);
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
        port_call(PORT_READ, address, 32'h0, 32'h0, "");
        data = port_result;
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        port_call(PORT_WRITE, address, data, 32'h0, "");
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string context_text);
        port_call(PORT_EXPECT, address, expected, mask, context_text);
    endtask

    // Poll until (register & mask) == value, at most limit_ns
    task automatic poll_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input realtime limit_ns, input string context_text, output bit seen);
        port_limit = limit_ns;
        port_call(PORT_POLL, address, value, mask, context_text);
        seen = port_seen;
    endtask

    // A transfer of any size with its raw response
    task automatic bus_raw(input logic write, input logic [15:0] address, input logic [2:0] size,
                           input logic [31:0] data, output logic [31:0] result, output int waits,
                           output logic error, output logic first);
        port_write = write;
        port_size = size;
        port_call(PORT_RAW, address, data, 32'h0, "");
        result = port_result;
        waits = port_waits;
        error = port_error;
        first = port_first;
    endtask

    task automatic bus_pair(input logic [15:0] address0, input logic [31:0] data0, input logic [15:0] address1,
                            input logic [31:0] data1, output int waits0, output int waits1, output logic error);
        port_address1 = address1;
        port_data1 = data1;
        port_call(PORT_PAIR, address0, data0, 32'h0, "");
        waits0 = port_waits;
        waits1 = port_waits1;
        error = port_error;
    endtask

    task automatic checked_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                    output logic [31:0] result);
        int   waits;
        logic error;
        logic first;
        u_ahb.transfer(write, address, 3'd2, data, result, waits, error, first);
        if (error !== 1'b0)
            fail($sformatf("%s of %s got an ERROR response", choose(write, "write", "read"),
                           register_name(address)));
        if (is_register(address) && waits != 0)
            fail($sformatf("%s of %s took %0d wait states, registers take none", choose(write, "write", "read"),
                           register_name(address), waits));
        if (!write && is_record_window(address) && waits != 1)
            fail($sformatf("read of record window 0x%03h took %0d wait states instead of one", address, waits));
        if (!write && !is_record_window(address) && $isunknown(result))
            fail($sformatf("read of %s returned unknown bits %08h", register_name(address), result));
        if (!write && is_register(address) && (result & ~readable_mask(address)) != 0)
            fail($sformatf("read of %s returned %08h with bits set outside its fields", register_name(address),
                           result));
    endtask

    initial begin
        realtime free_at;
        realtime start;
        free_at = -1.0;
        wait (configured);
        forever begin
            wait (port_served != port_requests);
            if (!port_immediate && $realtime != free_at)
                @(negedge hclk);
            port_immediate = 1'b0;
            case (port_kind)
                PORT_READ: begin
                    checked_transfer(1'b0, port_address, 32'h0, port_result);
                end
                PORT_WRITE: begin
                    checked_transfer(1'b1, port_address, port_data, port_result);
                end
                PORT_EXPECT: begin
                    checked_transfer(1'b0, port_address, 32'h0, port_result);
                    if ((port_result & port_mask) !== (port_data & port_mask))
                        fail($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", port_context,
                                       register_name(port_address), port_result, port_data, port_mask));
                end
                PORT_POLL: begin
                    start = $realtime;
                    port_seen = 1'b0;
                    while (!port_seen && $realtime - start < port_limit) begin
                        checked_transfer(1'b0, port_address, 32'h0, port_result);
                        if ((port_result & port_mask) == port_data)
                            port_seen = 1'b1;
                        else
                            repeat (4) @(negedge hclk);
                    end
                    if (!port_seen)
                        fail($sformatf("%s: %s & %08h stayed at %08h for %0.0f ns, expected %08h", port_context,
                                       register_name(port_address), port_mask, port_result & port_mask, port_limit,
                                       port_data));
                end
                PORT_RAW: begin
                    u_ahb.transfer(port_write, port_address, port_size, port_data, port_result, port_waits,
                                   port_error, port_first);
                end
                default: begin
                    u_ahb.write_pair(port_address, port_data, port_address1, port_data1, port_waits, port_waits1,
                                     port_error);
                end
            endcase
            free_at = $realtime;
            port_served++;
        end
    end

    task automatic apply_setup();
        for (int n = 0; n < setup_count; n++)
            bus_write(setup_mem[n][47:32], setup_mem[n][31:0]);
    endtask

    // Every setup write except the final CTRL
    task automatic apply_configuration();
        for (int n = 0; n < setup_count - 1; n++)
            bus_write(setup_mem[n][47:32], setup_mem[n][31:0]);
    endtask

    // ------------------------------------------------------------------
    // Front end: samples back to back at the rate of each sample
    // ------------------------------------------------------------------

    localparam int RATE_FREE  = 0;
    localparam int RATE_ORDER = 1;
    localparam int RATE_WRONG = 2;
    localparam int RATE_TIGHT = 3;

    logic [23:0] offered_log [0:OFFER_DEPTH-1];
    int          offered_count = 0;
    int          stream_position = 0;
    bit          stream_done = 1'b0;
    int          rate_policy = RATE_FREE;
    int          wrong_order_at = 0;
    int          rate_lead = 96;
    bit          core_rate_low_request = 1'b0;
    bit          core_rate_low_seen = 1'b0;
    bit          core_rate_high_request = 1'b0;
    realtime     rate_pause_ns = 0.0;
    bit          stream_abort = 1'b0;
    realtime     stream_start_time = 0.0;
    realtime     stream_last_time = 0.0;
    int          timed_sample = -1;
    realtime     timed_sample_time = 0.0;

    // Tight order: mode_data rises exactly 16 us after the first slow clk_adc edge
    localparam realtime DATA_MODE_EARLIEST_NS = 16000.0;
    event    slow_edge;
    realtime slow_edge_time = 0.0;
    realtime mode_data_time = 0.0;

    initial begin
        forever begin
            @(slow_edge);
            #(DATA_MODE_EARLIEST_NS);
            mode_data = 1'b1;
            mode_data_time = $realtime;
            core_rate_high_request = 1'b1;
        end
    end

    // Symbol starts at which the core clocks stop for six samples. The FIFO then hands the held
    // samples to capture in consecutive cycles, the last of one symbol and the first of the next
    // among them.
    int core_pauses[$];
    bit core_paused = 1'b0;

    int stream_first = 0;
    int stream_stop = 0;
    int stream_requests = 0;
    int stream_served = 0;

    // The stream runs beside the caller, which waits for it with stream_wait
    task automatic stream_start(input int first, input int stop);
        stream_position = first;
        stream_first = first;
        stream_stop = stop;
        stream_done = 1'b0;
        stream_requests++;
    endtask

    task automatic stream_wait();
        wait (stream_served == stream_requests);
    endtask

    task automatic stream_samples(input int first, input int stop);
        stream_start(first, stop);
        stream_wait();
    endtask

    // One process drives the front end, for the same reason as the bus port
    initial begin
        wait (configured);
        forever begin
            wait (stream_served != stream_requests);
            drive_samples(stream_first, stream_stop);
            stream_served++;
        end
    end

    task automatic drive_samples(input int first, input int stop);
        logic [31:0] sample;
        bit          into_data;
        realtime     slowed_at;
        realtime     pause_start;
        into_data = 1'b0;
        slowed_at = 0.0;
        stream_done = 1'b0;
        for (int k = first; k < stop; k++) begin
            @(negedge clk_adc);
            sample = sample_mem[k];

            // Rate order: clk_adc slows first and mode_data rises 16 us later; on the way
            // back mode_data falls early and clk_adc speeds up once CORE_RATE reads 0
            if (rate_policy == RATE_ORDER) begin
                if (k > first && sample[24] == 1'b1 && sample_mem[k - 1][24] == 1'b0) begin
                    note($sformatf("clk_adc slows to 32 MHz for sample %0d", k));
                    adc_half = ADC_DAT_HALF;
                    slowed_at = $realtime;
                    into_data = 1'b1;
                end
                if (into_data && sample[24] == 1'b1 && $realtime - slowed_at >= DATA_MODE_DELAY_NS) begin
                    note($sformatf("mode_data rises before sample %0d", k));
                    mode_data = 1'b1;
                    core_rate_high_request = 1'b1;
                    into_data = 1'b0;
                end
                if (!into_data && sample[24] == 1'b1 && mode_data && !core_rate_low_request
                        && k + rate_lead < stop && sample_mem[k + rate_lead][24] == 1'b0) begin
                    note($sformatf("mode_data falls before sample %0d", k));
                    mode_data = 1'b0;
                    core_rate_low_seen = 1'b0;
                    core_rate_low_request = 1'b1;
                end
                if (k > first && sample[24] == 1'b0 && sample_mem[k - 1][24] == 1'b1) begin
                    into_data = 1'b0;
                    if (mode_data) begin
                        mode_data = 1'b0;
                        core_rate_low_seen = 1'b0;
                        core_rate_low_request = 1'b1;
                    end
                    if (core_rate_low_request && !core_rate_low_seen) begin
                        pause_start = $realtime;
                        adc_valid = 1'b0;
                        wait (core_rate_low_seen);
                        @(negedge clk_adc);
                        rate_pause_ns += $realtime - pause_start;
                    end
                    core_rate_low_request = 1'b0;
                    note($sformatf("clk_adc returns to 64 MHz for sample %0d", k));
                    adc_half = ADC_RNG_HALF;
                end
            end else if (rate_policy == RATE_WRONG && k == wrong_order_at) begin
                mode_data = 1'b1;
            end else if (rate_policy == RATE_TIGHT && k > first && sample[24] == 1'b1
                         && sample_mem[k - 1][24] == 1'b0) begin
                adc_half = ADC_DAT_HALF;
                into_data = 1'b1;
            end

            if (core_pauses.size() > 0 && k == core_pauses[0] - 3) begin
                core_clocks_run = 1'b0;
                core_paused = 1'b1;
            end

            adc_valid = 1'b1;
            adc_rate = sample[24];
            adc_q = sample[23:12];
            adc_i = sample[11:0];
            @(posedge clk_adc);
            if (offered_count < OFFER_DEPTH)
                offered_log[offered_count] = sample[23:0];
            offered_count++;
            if (k == first)
                stream_start_time = $realtime;
            if (k == timed_sample)
                timed_sample_time = $realtime;
            stream_last_time = $realtime;
            stream_position = k + 1;
            if (rate_policy == RATE_TIGHT && into_data) begin
                slow_edge_time = $realtime;
                note($sformatf("clk_adc slows to 32 MHz with sample %0d", k));
                -> slow_edge;
                into_data = 1'b0;
            end

            if (core_paused && k == core_pauses[0] + 2) begin
                core_clocks_run = 1'b1;
                core_paused = 1'b0;
                void'(core_pauses.pop_front());
            end
            if (stream_abort)
                break;
        end
        if (core_paused) begin
            core_clocks_run = 1'b1;
            core_paused = 1'b0;
        end
        @(negedge clk_adc);
        adc_valid = 1'b0;
        stream_abort = 1'b0;
        stream_done = 1'b1;
    endtask

    // CRC of offered samples [first, stop) from a given start value
    function automatic logic [31:0] crc_range(input logic [31:0] crc, input int first, input int stop);
        for (int k = first; k < stop; k++)
            crc = crc_sample(crc, offered_log[k]);
        return crc;
    endfunction

    task automatic read_capture(output logic [31:0] count, output logic [31:0] crc);
        bus_read(REG_CAP_COUNT, count);
        bus_read(REG_CAP_CRC, crc);
    endtask

    // ------------------------------------------------------------------
    // Payload stream sink
    // ------------------------------------------------------------------

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;
    localparam int READY_COUNT  = 3;

    int          ready_policy = READY_ALWAYS;
    int          ready_budget = 0;
    realtime     got_payload_time [0:PAYLOAD_DEPTH-1];
    logic [31:0] got_payload      [0:PAYLOAD_DEPTH-1];
    bit          got_payload_last [0:PAYLOAD_DEPTH-1];
    int          got_words = 0;
    int          payload_base = 0;
    bit          payload_exact = 1'b0;
    int          payload_checked = 0;
    bit          payload_may_vanish = 1'b0;
    int          ready_low_after = PAYLOAD_DEPTH;
    bit          payload_forbidden = 1'b0;
    int          longest_gap = 0;
    bit          gap_watch = 1'b0;

    initial begin
        logic        stalled;
        logic [31:0] held_data;
        logic        held_last;
        int          gap;
        pay_ready = 1'b0;
        stalled = 1'b0;
        held_data = 32'h0;
        held_last = 1'b0;
        gap = 0;
        wait (configured);

        // pay_ready is driven at the falling edge and the stream is read in the same step,
        // since it only changes at the rising edge or with hresetn.
        forever begin
            @(negedge hclk);
            case (ready_policy)
                READY_ALWAYS: pay_ready = 1'b1;
                READY_RANDOM: pay_ready = got_words < ready_low_after && random_next() % 2 == 0;
                READY_COUNT:  pay_ready = ready_budget > 0;
                default:      pay_ready = 1'b0;
            endcase
            if (hresetn !== 1'b1) begin
                if (pay_valid !== 1'b0)
                    fail("pay_valid is high while hresetn is low");
                stalled = 1'b0;
            end else begin
                if ($isunknown(pay_valid))
                    fail("pay_valid is unknown");
                if (payload_forbidden && pay_valid !== 1'b0) begin
                    fail($sformatf("pay_valid is high with %08h after the reset emptied the payload buffer", pay_data));
                    payload_forbidden = 1'b0;
                end
                // A core reset empties the buffer, the word held on the stream included
                if (stalled && !payload_may_vanish) begin
                    if (pay_valid !== 1'b1)
                        fail("pay_valid fell before the word was taken");
                    else if (pay_data !== held_data || pay_last !== held_last)
                        fail($sformatf("pay_data changed from %08h/%0b to %08h/%0b while waiting for pay_ready",
                                       held_data, held_last, pay_data, pay_last));
                end
                if (pay_valid === 1'b1 && pay_ready) begin
                    watch_frame(pay_data, pay_last);
                    if (got_words < PAYLOAD_DEPTH) begin
                        got_payload[got_words] = pay_data;
                        got_payload_last[got_words] = pay_last;
                        got_payload_time[got_words] = $realtime;
                    end
                    if (ready_policy == READY_COUNT)
                        ready_budget--;
                    got_words++;
                    if (gap_watch && gap > longest_gap)
                        longest_gap = gap;
                    gap = 0;
                end else if (gap_watch && pay_ready) begin
                    gap++;
                end
                stalled = pay_valid === 1'b1 && !pay_ready;
                held_data = pay_data;
                held_last = pay_last;
            end
        end
    end

    // Frames on the stream
    // Each word taken is placed among the words that the case's receiver produces, so that every
    // frame of the receiver is seen to end with exactly one pay_last: on its own last word, on a
    // closing word of zero, or on the word on offer that a core reset closed. A word of no known
    // frame, as where a run garbles the payload, leaves its frame unknown until the next pay_last.
    localparam int FRAME_NONE    = -1;
    localparam int FRAME_UNKNOWN = -2;

    int frame_open = FRAME_NONE;

    function automatic int find_word(input logic [31:0] word);
        for (int k = frame_search; k < expected_words; k++)
            if (payload_mem[k] === word)
                return k;
        for (int k = 0; k < frame_search && k < expected_words; k++)
            if (payload_mem[k] === word)
                return k;
        return -1;
    endfunction

    function automatic void watch_frame(input logic [31:0] word, input logic last);
        int index;
        index = find_word(word);
        if (word === 32'h0 && last) begin
            if (frame_open == FRAME_NONE)
                fail("a closing word of zero with pay_last came with no frame open on the stream");
            frame_open = FRAME_NONE;
        end else if (index >= 0) begin
            if (frame_open >= 0 && frame_of[index] != frame_open)
                fail($sformatf("frame %0d ended on the stream without pay_last: word %0d of frame %0d followed",
                               frame_open, index, frame_of[index]));
            if (frame_last[index] && !last)
                fail($sformatf("payload word %0d ends frame %0d and came without pay_last", index, frame_of[index]));
            frame_open = last ? FRAME_NONE : frame_of[index];
            frame_search = index + 1;
        end else begin
            frame_open = last ? FRAME_NONE : FRAME_UNKNOWN;
        end
    endfunction

    // A frame still open when a run ends passes only if the case's receiver never produced its last
    // word, so that the samples end inside it
    function automatic void check_open_frame();
        if (frame_open < 0)
            return;
        if (expected_words > 0 && frame_of[expected_words - 1] == frame_open && !frame_last[expected_words - 1])
            note($sformatf("frame %0d is still open on the stream, and the case ends inside it", frame_open));
        else
            fail($sformatf("frame %0d is still open on the stream at the end of the run", frame_open));
    endfunction

    // The fabric's own reset ends the frame open on the stream
    always @(negedge hresetn)
        frame_open = FRAME_NONE;

    // Words from payload_base on are compared with the case as they arrive
    always @(got_words) begin
        while (payload_exact && payload_checked < got_words) begin
            int index;
            bit last;
            index = payload_checked - payload_base;
            if (index >= expected_words) begin
                fail($sformatf("payload word %0d (%08h) is beyond the %0d words expected", index,
                               got_payload[payload_checked], expected_words));
            end else begin
                last = (index % payload_words) == payload_words - 1;
                if (got_payload[payload_checked] !== payload_mem[index])
                    fail($sformatf("payload word %0d is %08h, expected %08h", index, got_payload[payload_checked],
                                   payload_mem[index]));
                if (got_payload_last[payload_checked] != last)
                    fail($sformatf("payload word %0d has pay_last %0b, expected %0b", index,
                                   got_payload_last[payload_checked], last));
            end
            payload_checked++;
        end
    end

    // ------------------------------------------------------------------
    // Records through the window
    // ------------------------------------------------------------------

    logic [31:0] got_record [0:4*RECORD_DEPTH-1];
    int          got_records = 0;
    int          record_base = 0;
    bit          records_exact = 1'b0;
    logic [7:0]  local_rptr = 8'h0;
    bit          record_pointer_reset = 1'b0;

    task automatic compare_record(input int slot, input int index);
        for (int w = 0; w < 4; w++) begin
            if (got_record[4 * slot + w] !== record_mem[4 * index + w])
                fail($sformatf("record %0d word %0d is %08h, expected %08h (symbol %0d)", index, w,
                               got_record[4 * slot + w], record_mem[4 * index + w], record_mem[4 * index][15:0]));
        end
    endtask

    int record_requests = 0;
    int record_served = 0;

    task automatic service_records();
        record_requests++;
        wait (record_served == record_requests);
    endtask

    initial begin
        wait (configured);
        forever begin
            wait (record_served != record_requests);
            read_new_records();
            record_served++;
        end
    end

    task automatic read_new_records();
        logic [31:0] status;
        logic [31:0] word;
        bus_read(REG_REC_STATUS, status);
        if (record_pointer_reset) begin
            local_rptr = status[15:8];
            record_pointer_reset = 1'b0;
        end
        if (status[15:8] != local_rptr)
            fail($sformatf("REC_RPTR is %0d, the bench released up to %0d", status[15:8], local_rptr));
        while (status[7:0] != local_rptr) begin
            for (int w = 0; w < 4; w++) begin
                bus_read(RECORD_BASE + 16'(16 * (local_rptr % 128) + 4 * w), word);
                if (got_records < RECORD_DEPTH)
                    got_record[4 * got_records + w] = word;
            end
            bus_write(REG_REC_RELEASE, 32'h0);
            local_rptr++;
            if (records_exact && got_records < RECORD_DEPTH) begin
                if (got_records - record_base >= expected_records)
                    fail($sformatf("record %0d (word 0 %08h) is beyond the %0d records expected",
                                   got_records - record_base, got_record[4 * got_records], expected_records));
                else
                    compare_record(got_records, got_records - record_base);
            end
            got_records++;
            bus_read(REG_REC_STATUS, status);
            if (status[15:8] != local_rptr)
                fail($sformatf("REC_RPTR is %0d after a release, expected %0d", status[15:8], local_rptr));
        end
    endtask

    // ------------------------------------------------------------------
    // Transmit bus: random words every cycle, checked in every run
    // ------------------------------------------------------------------

    logic [95:0] tx_history [0:3];
    int          tx_edge = 0;
    int          tx_edges_since_reset = 0;
    int          tx_checked = 0;

    function automatic logic [95:0] random_word96();
        return {random_next(), random_next(), random_next()};
    endfunction

    // The block releases its reset at the second edge after rst_tx_n rises and takes
    // the word present at the third, so tx_dout stays zero through the third edge.
    // In test mode the reset is not synchronized and only the first edge shows zero.
    // tx_din changes at the falling edge, after tx_dout has been checked there.
    initial begin
        logic [95:0] expected;
        tx_din = 96'h0;
        for (int n = 0; n < 4; n++)
            tx_history[n] = 96'h0;
        wait (configured);
        forever begin
            @(posedge clk_tx);
            tx_edge++;
            if (rst_tx_n === 1'b1)
                tx_edges_since_reset++;
            else
                tx_edges_since_reset = 0;
            @(negedge clk_tx);
            if (rst_tx_n !== 1'b1 || tx_edges_since_reset <= (test_mode ? 1 : 3))
                expected = 96'h0;
            else
                expected = tx_history[(tx_edge + 2) % 4];
            if (tx_edge > 4 && tx_dout !== expected)
                fail($sformatf("tx_dout %024h after clk_tx edge %0d, expected %024h (%0d edges since reset)",
                               tx_dout, tx_edge, expected, tx_edges_since_reset));
            tx_checked++;
            tx_din = random_word96();
            tx_history[tx_edge % 4] = tx_din;
        end
    end

    // tx_dout must be zero as soon as rst_tx_n falls
    always @(negedge rst_tx_n) begin
        tx_edges_since_reset = 0;
        #0.01;
        if (configured && tx_dout !== 96'h0)
            fail($sformatf("tx_dout is %024h right after rst_tx_n fell", tx_dout));
    end

    // ------------------------------------------------------------------
    // Start of every run
    // ------------------------------------------------------------------

    task automatic start_bench(input bit data_mode);
        rst_adc_n = 1'b0;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        rst_tx_n = 1'b0;
        mode_data = data_mode;
        adc_half = data_mode ? ADC_DAT_HALF : ADC_RNG_HALF;
        configured = 1'b1;

        // Resets released one by one, in an order that depends on the seed
        #(200.0 + random_range(0, 50));
        for (int n = 0; n < 4; n++) begin
            case ((n + seed) % 4)
                0: rst_adc_n = 1'b1;
                1: rst_core_n = 1'b1;
                2: hresetn = 1'b1;
                default: rst_tx_n = 1'b1;
            endcase
            #(random_range(5, 40));
        end
        hclk_cycles(4);

        if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("after reset hreadyout is %b and hresp %b", hreadyout, hresp));
        if (irq !== 1'b0)
            fail($sformatf("irq is %b after reset", irq));
        if (pay_valid !== 1'b0)
            fail($sformatf("pay_valid is %b after reset", pay_valid));
        // The chains' value on scan_out is not defined in functional mode, but it must be known
        if ($isunknown(scan_out))
            fail($sformatf("scan_out is %b after reset", scan_out));

        // Status crosses over a sampled handshake of at most 16 hclk cycles
        hclk_cycles(40);
        rng_idle = data_mode && !mode_changes;
        dat_idle = !data_mode && !mode_changes;
    endtask

    // Checks after the last sample of a case frame
    task automatic check_case_status(input bit data_mode, input bit frame_complete, input int capture_first);
        logic [31:0] value;
        logic [31:0] count;
        logic [31:0] crc;
        logic [31:0] bench_crc;

        read_capture(count, crc);
        bench_crc = crc_range(32'hFFFF_FFFF, capture_first, offered_count);
        if (bench_crc !== status_mem[1])
            fail($sformatf("CRC of samples.hex computed here is %08h, the case gives %08h", bench_crc,
                           status_mem[1]));
        if (count !== status_mem[0] || count != offered_count - capture_first)
            fail($sformatf("CAP_COUNT is %0d, expected %0d (case) and %0d (offered)", count, status_mem[0],
                           offered_count - capture_first));
        if (crc !== status_mem[1])
            fail($sformatf("CAP_CRC is %08h, expected %08h", crc, status_mem[1]));

        expect_register(REG_ACQ_PEAK, status_mem[2], 32'hFFFF_FFFF, "final");
        expect_register(REG_ACQ_PEAK_VALUE, status_mem[3], 32'hFFFF_FFFF, "final");
        bus_read(REG_SLOT_CYCLES, value);
        if (value !== status_mem[4])
            fail($sformatf("SLOT_CYCLES is %0d, the case gives %0d", value, status_mem[4]));
        if (value > 160)
            fail($sformatf("SLOT_CYCLES is %0d, above the limit of 160 busy cycles a slot", value));
        expect_register(REG_RX_FAILS, status_mem[5], 32'hFFFF_FFFF, "final");

        bus_read(REG_STATUS, value);
        if (value[4] !== 1'b0)
            fail("STATUS.OVERRUN is set after a frame streamed at the stated rate");
        if (value[0] !== data_mode)
            fail($sformatf("STATUS.CORE_RATE is %b in %s mode", value[0], choose(data_mode, "data", "ranging")));
        if (value[5] !== 1'b0)
            fail("STATUS.REF_BUSY is set with no reference write");
        expect_register(REG_FIFO_OVERFLOWS, 32'h0, 32'hFFFF, "final");

        bus_read(REG_REC_STATUS, value);
        if (value[31:16] != 0)
            fail($sformatf("REC_DROPS is %0d", value[31:16]));
        if (value[7:0] != local_rptr || value[15:8] != local_rptr)
            fail($sformatf("REC_STATUS %08h after all records were released (bench pointer %0d)", value,
                           local_rptr));
        expect_register(REG_PAY_STATUS, 32'h0, 32'hFFFF_01FF, "final");

        note($sformatf("%0d records and %0d payload words compared with the case; CAP_COUNT %0d, CAP_CRC %08h",
                       got_records - record_base, got_words - payload_base, count, crc));
        if (got_records - record_base != expected_records)
            fail($sformatf("%0d records read, the case has %0d", got_records - record_base, expected_records));
        if (got_words - payload_base != expected_words)
            fail($sformatf("%0d payload words taken, the case has %0d", got_words - payload_base, expected_words));

        if (frame_complete) begin
            bus_read(REG_IRQ_STATUS, value);
            if (value[0] !== (expected_words > 0))
                fail($sformatf("IRQ_STATUS.FRAME_DONE is %b after the frame", value[0]));
            if (value[1] !== (expected_records > 0))
                fail($sformatf("IRQ_STATUS.RECORD is %b after %0d records", value[1], expected_records));
            if (value[2] !== (status_mem[5] != 0))
                fail($sformatf("IRQ_STATUS.ERROR is %b with RX_FAILS %08h and no other error", value[2],
                               status_mem[5]));
        end
    endtask

    // Software side while samples stream
    bit irq_driven = 1'b0;
    int frame_done_count = 0;
    int record_irq_count = 0;

    task automatic handle_interrupt();
        logic [31:0] status;
        logic [31:0] again;
        logic [31:0] pointers;
        logic [31:0] later;
        bus_read(REG_IRQ_STATUS, status);
        if ((status & 32'h7) == 0) begin
            fail("irq is high with IRQ_STATUS clear");
            return;
        end
        if (status[2])
            fail("IRQ_STATUS.ERROR was set during a clean frame");
        bus_read(REG_REC_STATUS, pointers);
        bus_write(REG_IRQ_STATUS, status & 32'h7);
        if (status[0])
            frame_done_count++;
        if (status[1]) begin
            record_irq_count++;
            service_records();
        end
        hclk_cycles(2);
        if (irq === 1'b1) begin
            bus_read(REG_IRQ_STATUS, again);
            if ((again & 32'h7) == 0)
                fail("irq stays high after IRQ_STATUS was cleared");
        end

        // An event is flagged once: a cleared bit stays clear until the next event
        hclk_cycles(40);
        bus_read(REG_IRQ_STATUS, again);
        if (status[0] && again[0])
            fail("IRQ_STATUS.FRAME_DONE is set again 40 cycles after it was cleared, with one frame");
        bus_read(REG_REC_STATUS, later);
        if (again[1] && later[7:0] == pointers[7:0])
            fail($sformatf("IRQ_STATUS.RECORD is set again with REC_WPTR still at %0d", later[7:0]));
    endtask

    bit watch_state = 1'b0;
    bit overrun_reported = 1'b0;
    bit states_seen [0:7];

    task automatic software_loop();
        bit          seen;
        logic [31:0] status;
        while (!stream_done) begin
            if (core_rate_low_request && !core_rate_low_seen) begin
                poll_register(REG_STATUS, STATUS_CORE_RATE, 32'h0, 20000.0, "after mode_data fell", seen);
                core_rate_low_seen = 1'b1;
            end else if (core_rate_high_request) begin
                poll_register(REG_STATUS, STATUS_CORE_RATE, STATUS_CORE_RATE, 20000.0, "after mode_data rose",
                              seen);
                core_rate_high_request = 1'b0;
            end else if (irq_driven) begin
                if (irq === 1'b1)
                    handle_interrupt();
                else
                    hclk_cycles(1);
            end else begin
                service_records();
                if (watch_state) begin
                    bus_read(REG_STATUS, status);
                    states_seen[status[3:1]] = 1'b1;
                    if (status[4] !== 1'b0 && !overrun_reported) begin
                        fail("STATUS.OVERRUN rose while the frame streamed");
                        overrun_reported = 1'b1;
                    end
                end
                hclk_cycles(20);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Whole frames: workload, data_mode, late_offset, rate_switch with ping_switch
    // ------------------------------------------------------------------

    function automatic int sample_at_position(input logic [31:0] position);
        logic [31:0] reached;
        reached = 32'h0;
        for (int k = 0; k < sample_count; k++) begin
            if (reached == position)
                return k;
            reached += sample_mem[k][24] ? 32'd2 : 32'd1;
        end
        return -1;
    endfunction

    // A core clock pause at the end of every symbol whose rate changed, which is where a
    // symbol can end on an odd sample count
    task automatic plan_core_pauses();
        int boundary;
        core_pauses.delete();
        for (int k = 0; k + 1 < expected_records; k++) begin
            if (record_mem[4 * k][17]) begin
                boundary = sample_at_position(record_mem[4 * (k + 1) + 1]);
                if (boundary < 3)
                    fail($sformatf("record %0d starts at position %0d, which no sample of the case has", k + 1,
                                   record_mem[4 * (k + 1) + 1]));
                else
                    core_pauses.push_back(boundary);
            end
        end
    endtask

    // Sample transfers of the last case frame, in ns
    int      sfd_sample = -1;
    realtime frame_start_time = 0.0;
    realtime frame_sfd_time = 0.0;
    realtime frame_end_time = 0.0;

    // The record flagged SFD gives the position of the symbol's first sample
    function automatic int sfd_first_sample();
        int found;
        found = -1;
        for (int k = 0; k < expected_records; k++) begin
            if (record_mem[4 * k][18]) begin
                if (found >= 0)
                    fail($sformatf("records %0d and %0d of the case are both flagged SFD", found, k));
                found = k;
            end
        end
        if (found < 0) begin
            fail("the case has no record flagged SFD");
            return -1;
        end
        return sample_at_position(record_mem[4 * found + 1]);
    endfunction

    task automatic run_frame(input string name, input bit data_mode, input int policy);
        mode_changes = policy != RATE_FREE;
        load_case(name);
        sfd_sample = sfd_first_sample();
        timed_sample = sfd_sample;
        start_bench(data_mode);
        expect_register(REG_STATUS, data_mode ? STATUS_CORE_RATE : 32'h0, 32'h3F, "after reset");
        apply_setup();
        wait_ns(1000.0);

        records_exact = 1'b1;
        payload_exact = 1'b1;
        rate_policy = policy;
        plan_core_pauses();
        watch_state = 1'b1;
        foreach (states_seen[n])
            states_seen[n] = 1'b0;
        stream_start(0, sample_count);
        software_loop();
        stream_wait();
        frame_start_time = stream_start_time;
        frame_sfd_time = timed_sample_time;
        frame_end_time = stream_last_time;
        timed_sample = -1;
        watch_state = 1'b0;
        if (!states_seen[1] || !states_seen[4])
            fail($sformatf("STATUS.RX_STATE seen in acquire %0b, in track %0b: both must show during a frame",
                           states_seen[1], states_seen[4]));
        for (int n = 5; n < 8; n++)
            if (states_seen[n])
                fail($sformatf("STATUS.RX_STATE read %0d, which is no state", n));
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        if (policy == RATE_ORDER && rate_pause_ns > 0.0)
            note($sformatf("the stream paused %0.0f ns in total for CORE_RATE to read 0", rate_pause_ns));
        check_case_status(data_mode, 1'b1, 0);
    endtask

    // A further frame from a clean start, after the first has been checked
    task automatic run_next_frame(input string name, input int policy);
        bus_write(REG_CTRL, 32'h0);
        wait_ns(1000.0);
        service_records();
        load_case(name);
        bus_write(REG_CTRL, CTRL_CLEAR);
        apply_configuration();
        wait_ns(1000.0);
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR);
        bus_write(REG_CTRL, CTRL_RX_EN);
        wait_ns(1000.0);

        record_base = got_records;
        payload_base = got_words;
        payload_checked = got_words;
        offered_count = 0;
        rate_pause_ns = 0.0;
        rate_policy = policy;
        plan_core_pauses();
        if (policy == RATE_ORDER && core_pauses.size() == 0)
            fail($sformatf("case %s has no symbol with a rate change", name));
        note($sformatf("case %s: core clocks pause at %0d symbol boundaries", name, core_pauses.size()));
        stream_start(0, sample_count);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        check_case_status(1'b0, 1'b1, 0);
    endtask

    // Peak position sweep. One symbol of the case repeated gives a periodic signal, and
    // with FREQ_STEP at 0 every symbol is the same bit for bit. Starting the stream k
    // samples later must then move the detection peak k offsets down with exactly the
    // same accumulated value, so that over the shifts the peak passes through the lanes.
    // Data mode takes twice the shifts, because its 48-sample slot spreads the windows
    // over fewer symbols.

    task automatic sweep_peak(input bit data_mode);
        logic [31:0] period [0:383];
        int          shifts;
        logic [31:0] first_peak;
        logic [31:0] first_value;
        logic [31:0] peak;
        logic [31:0] value;
        int          reference_start;
        int          symbol_samples;
        int          window_symbols;
        int          length;
        int          expected_offset;

        symbol_samples = data_mode ? 192 : 384;
        shifts = data_mode ? 32 : 16;
        reference_start = -1;
        for (int k = 0; k < expected_records && reference_start < 0; k++)
            if (record_mem[4 * k][20])
                reference_start = int'(record_mem[4 * k + 1]) >> (data_mode ? 1 : 0);
        if (reference_start < 0) begin
            fail("the case has no phase reference record for the peak sweep");
            return;
        end
        for (int m = 0; m < symbol_samples; m++)
            period[m] = sample_mem[reference_start + m];
        length = symbol_samples * 12;
        for (int n = 0; n < length + shifts; n++)
            sample_mem[n] = period[n % symbol_samples];

        // Acquisition over ACQ_ROUNDS x (5 or 3) symbols at 40 lanes, then the search; the
        // stream allows for 6 window positions, enough for any supported lane count
        window_symbols = int'(setup_value(REG_ACQ_ROUNDS) & 32'hF);
        window_symbols = (window_symbols == 0 ? 1 : window_symbols) * (data_mode ? 3 : 6);
        length = symbol_samples * (window_symbols + 1) + 96;
        bus_write(REG_FREQ_STEP, 32'h0);
        for (int k = 0; k < shifts; k++) begin
            bus_write(REG_CTRL, 32'h0);
            wait_ns(1000.0);
            bus_write(REG_CTRL, CTRL_RX_EN);
            wait_ns(1000.0);
            stream_start(k, k + length);
            stream_quietly(k + length);
            stream_wait();
            if (k == 0 && stream_start_time <= frame_end_time)
                fail($sformatf("the peak sweep started at %0.3f ns, inside the frame that ended at %0.3f ns",
                               stream_start_time, frame_end_time));
            wait_ns(SYMBOL_NS);
            bus_read(REG_STATUS, value);
            if (value[3:1] < 3'd3 || value[3:1] > 3'd4)
                fail($sformatf("peak sweep shift %0d: RX_STATE %0d, the search has not detected the peak", k,
                               value[3:1]));
            bus_read(REG_ACQ_PEAK, peak);
            bus_read(REG_ACQ_PEAK_VALUE, value);
            if (k == 0) begin
                first_peak = peak;
                first_value = value;
                if (peak[31] !== 1'b1)
                    fail("no detection on the repeated symbol with FREQ_STEP 0");
            end else begin
                expected_offset = (int'(first_peak[8:0]) - k + symbol_samples) % symbol_samples;
                if (peak[17:16] !== first_peak[17:16] || int'(peak[8:0]) != expected_offset || value !== first_value)
                    fail($sformatf("peak sweep shift %0d: ACQ_PEAK %08h %08h, expected ref %0d at %0d, %08h", k,
                                   peak, value, first_peak[17:16], expected_offset, first_value));
            end
        end
        note($sformatf("peak sweep: %0d shifts, reference %0d from offset %0d, value %08h", shifts,
                       first_peak[17:16], first_peak[8:0], first_value));
    endtask

    // Times of the first sample, the first SFD sample and the last sample of the frame, as the
    // design took them, for the power window
    task automatic report_window();
        if (sfd_sample < 0 || offered_count != sample_count)
            fail($sformatf("the frame window is not known: SFD at sample %0d, %0d of %0d samples offered",
                           sfd_sample, offered_count, sample_count));
        else if (!(frame_start_time < frame_sfd_time && frame_sfd_time < frame_end_time))
            fail($sformatf("the frame window is out of order: start %0.3f, SFD %0.3f, end %0.3f ns",
                           frame_start_time, frame_sfd_time, frame_end_time));
        note($sformatf("frame window: samples 0, %0d (SFD) and %0d", sfd_sample, sample_count - 1));
        $display("FIGURE stream_start_ns %0.3f", frame_start_time);
        $display("FIGURE sfd_start_ns %0.3f", frame_sfd_time);
        $display("FIGURE stream_end_ns %0.3f", frame_end_time);
    endtask

    task automatic run_workload();
        logic [31:0] value;
        deadline = 2.0e6;
        run_frame("frame_rng", 1'b0, RATE_FREE);
        bus_read(REG_SLOT_CYCLES, value);
        $display("FIGURE slot_cycles %0d", value[15:0]);
        report_window();
    endtask

    // ------------------------------------------------------------------
    // Wrong rate order: mode_data rises with clk_adc still at 64 MHz
    // ------------------------------------------------------------------

    task automatic run_wrong_order();
        logic [31:0] value;
        bit          seen;
        deadline = 2.5e6;
        mode_changes = 1'b1;
        load_case("frame_rng");
        start_bench(1'b0);
        bus_write(REG_IRQ_ENABLE, IRQ_ERROR);
        apply_setup();
        wait_ns(1000.0);

        rate_policy = RATE_WRONG;
        wrong_order_at = 3 * 384;
        stream_start(0, sample_count < 12 * 384 ? sample_count : 12 * 384);
        wait (stream_position >= wrong_order_at - 64);
        @(negedge hclk);
        expect_register(REG_STATUS, 32'h0, STATUS_OVERRUN, "before mode_data rose");
        wait (stream_position > wrong_order_at);
        @(negedge hclk);
        poll_register(REG_STATUS, STATUS_CORE_RATE, STATUS_CORE_RATE, 20000.0, "after mode_data rose", seen);
        stream_wait();
        wait_ns(2000.0);
        bus_read(REG_STATUS, value);
        if (value[4] !== 1'b1)
            fail($sformatf("STATUS.OVERRUN is %b after %0d samples at 64 MHz with clk_core at 65 MHz", value[4],
                           stream_position - wrong_order_at));
        else
            note("STATUS.OVERRUN rose with the rates changed in the wrong order");
        bus_read(REG_IRQ_STATUS, value);
        if (value[2] !== 1'b1)
            fail("IRQ_STATUS.ERROR is clear after OVERRUN rose");
        if (irq !== 1'b1)
            fail("irq is low with IRQ_STATUS.ERROR and IRQ_ENABLE.ERROR set");

        // OVERRUN is sticky until CLEAR
        rate_policy = RATE_FREE;
        mode_data = 1'b0;
        wait_ns(4.0 * SYMBOL_NS);
        expect_register(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "sticky, before CLEAR");
        bus_write(REG_CTRL, CTRL_RX_EN | CTRL_CLEAR);
        wait_ns(1000.0);
        expect_register(REG_STATUS, 32'h0, STATUS_OVERRUN, "after CLEAR");
        bus_write(REG_IRQ_STATUS, IRQ_ERROR);
        hclk_cycles(3);
        if (irq !== 1'b0)
            fail("irq stays high after IRQ_STATUS.ERROR was cleared");

        run_receiver_failures();
    endtask

    // RX_FAILS: acquisitions without detection, then SFD searches that time out
    localparam int FAIL_SYMBOLS = 20;
    localparam int SFD_WAIT_SHORT = 3;
    localparam int SFD_WAIT_ZERO_SYMBOLS = 20;

    task automatic restart_receiver(input logic [15:0] address, input logic [31:0] value);
        bus_write(REG_CTRL, 32'h0);
        wait_ns(1000.0);
        service_records();
        bus_write(address, value);
        bus_write(REG_CTRL, CTRL_CLEAR);
        wait_ns(1000.0);
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR);
        bus_write(REG_CTRL, CTRL_RX_EN);
        wait_ns(1000.0);
    endtask

    task automatic run_receiver_failures();
        logic [31:0] value;
        int          rounds;
        int          window_symbols;
        int          expected_fails;
        int          reference_start;
        int          groups;
        int          symbol;

        // Every acquisition covers ACQ_ROUNDS x 5 symbols at 40 lanes, and a failed one is
        // followed by the next two symbols after its last, so they repeat every 6 symbols.
        rounds = int'(setup_value(REG_ACQ_ROUNDS) & 32'hF);
        window_symbols = (rounds == 0 ? 1 : rounds) * 5;
        expected_fails = FAIL_SYMBOLS < window_symbols ? 0 : (FAIL_SYMBOLS - window_symbols) / (window_symbols + 1) + 1;
        restart_receiver(REG_ACQ_THRESHOLD, 32'hFFFF_FFFF);
        offered_count = 0;
        stream_samples(0, 384 * FAIL_SYMBOLS + 79 + 16);
        wait_ns(4.0 * SYMBOL_NS);
        expect_register(REG_RX_FAILS, expected_fails, 32'hFFFF_FFFF,
                        $sformatf("%0d symbols with the threshold out of reach", FAIL_SYMBOLS));
        expect_register(REG_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "acquisitions failed");
        expect_register(REG_REC_STATUS, 32'h0, 32'hFFFF_0000, "no record without detection");
        bus_write(REG_ACQ_THRESHOLD, setup_value(REG_ACQ_THRESHOLD));

        // With an SFD that never comes, each tracking writes exactly 1 + SFD_WAIT records
        reference_start = build_long_preamble(40);
        if (reference_start < 0)
            return;
        restart_receiver(REG_FRAME_CFG, (setup_value(REG_FRAME_CFG) & 32'h0000_FFFF) | (SFD_WAIT_SHORT << 16));
        offered_count = 0;
        got_records = 0;
        records_exact = 1'b0;
        stream_start(0, reference_start + 384 * 36);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        groups = 0;
        symbol = -1;
        for (int k = 0; k < got_records; k++) begin
            value = got_record[4 * k];
            if (value[15:0] == 0) begin
                if (symbol >= 0 && symbol != SFD_WAIT_SHORT)
                    fail($sformatf("a search with SFD_WAIT %0d ended after %0d records", SFD_WAIT_SHORT, symbol + 1));
                symbol = 0;
            end else if (value[15:0] != symbol + 1) begin
                fail($sformatf("record %0d of the SFD searches is symbol %0d after %0d", k, value[15:0], symbol));
                symbol = value[15:0];
            end else begin
                symbol = value[15:0];
            end
            if (value[20] != (value[15:0] == 0) || value[19:18] != 2'b00)
                fail($sformatf("record %0d of the SFD searches has word 0 %08h", k, value));
            if (symbol == SFD_WAIT_SHORT)
                groups++;
            if (symbol > SFD_WAIT_SHORT)
                fail($sformatf("tracking went on to symbol %0d with SFD_WAIT %0d", symbol, SFD_WAIT_SHORT));
        end
        bus_read(REG_RX_FAILS, value);
        note($sformatf("%0d SFD searches timed out over %0d records; RX_FAILS %08h", groups, got_records, value));
        if (groups < 2)
            fail($sformatf("only %0d complete SFD searches in %0d records", groups, got_records));
        if (value !== {16'(groups), 16'h0})
            fail($sformatf("RX_FAILS is %08h after %0d SFD searches timed out", value, groups));

        // SFD_WAIT 0: each tracking ends on its phase reference, which is its only record
        restart_receiver(REG_FRAME_CFG, setup_value(REG_FRAME_CFG) & 32'h0000_FFFF);
        offered_count = 0;
        got_records = 0;
        stream_start(0, reference_start + 384 * SFD_WAIT_ZERO_SYMBOLS);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        for (int k = 0; k < got_records; k++) begin
            value = got_record[4 * k];
            if (value !== 32'h0010_0000)
                fail($sformatf("record %0d with SFD_WAIT 0 has word 0 %08h, expected a phase reference alone", k,
                               value));
            if (k > 0 && got_record[4 * k + 1] - got_record[4 * k - 3] < 32'd384 * 4)
                fail($sformatf("records %0d and %0d with SFD_WAIT 0 start %0d positions apart", k - 1, k,
                               got_record[4 * k + 1] - got_record[4 * k - 3]));
        end
        bus_read(REG_RX_FAILS, value);
        note($sformatf("SFD_WAIT 0: %0d trackings, RX_FAILS %08h", got_records, value));
        if (got_records < 2)
            fail($sformatf("only %0d trackings with SFD_WAIT 0", got_records));
        if (value !== {16'(got_records), 16'h0})
            fail($sformatf("RX_FAILS is %08h after %0d trackings with SFD_WAIT 0", value, got_records));
    endtask

    // ------------------------------------------------------------------
    // Back-pressure on the payload stream, interrupt-driven software
    // ------------------------------------------------------------------

    task automatic run_backpressure();
        logic [31:0] value;
        int          buffered;
        realtime     start;
        deadline = 2.0e6;
        load_case("frame_rng");
        start_bench(1'b0);
        bus_write(REG_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR);
        apply_setup();
        wait_ns(1000.0);

        records_exact = 1'b1;
        payload_exact = 1'b1;
        irq_driven = 1'b1;
        ready_policy = READY_RANDOM;
        ready_low_after = payload_base + (expected_words + 1) / 2;
        tx_reset_pulses = 8;
        stream_start(0, sample_count);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        while (irq === 1'b1)
            handle_interrupt();

        // Everything must have come by interrupt before the last poll
        bus_read(REG_REC_STATUS, value);
        if (value[7:0] != local_rptr)
            fail($sformatf("REC_WPTR %0d with the bench at %0d: a record came without IRQ_STATUS.RECORD",
                           value[7:0], local_rptr));
        if (frame_done_count != (expected_words > 0 ? 1 : 0))
            fail($sformatf("FRAME_DONE was seen %0d times for one frame", frame_done_count));
        if (record_irq_count == 0 && expected_records > 0)
            fail("IRQ_STATUS.RECORD was never seen");

        // Words held back by pay_ready low, then drained at one word every three cycles or better
        bus_read(REG_PAY_STATUS, value);
        buffered = value[8:0];
        if (buffered != expected_words - (got_words - payload_base))
            fail($sformatf("PAY_STATUS shows %0d words buffered, %0d are outstanding", buffered,
                           expected_words - (got_words - payload_base)));
        longest_gap = 0;
        gap_watch = 1'b1;
        ready_policy = READY_ALWAYS;
        start = $realtime;
        while (got_words - payload_base < expected_words && $realtime - start < 3.0 * 20.0 * (buffered + 4))
            @(negedge hclk);
        gap_watch = 1'b0;
        if (got_words - payload_base < expected_words)
            fail($sformatf("only %0d of %0d payload words came within three cycles each after pay_ready rose",
                           got_words - payload_base, expected_words));
        if (longest_gap > 2)
            fail($sformatf("the payload stream left %0d cycles between words with pay_ready high", longest_gap));
        note($sformatf("%0d buffered words drained, longest gap %0d cycles", buffered, longest_gap));

        service_records();
        check_case_status(1'b0, 1'b0, 0);
        bus_read(REG_IRQ_STATUS, value);
        if (value[1:0] != 2'b00)
            fail($sformatf("IRQ_STATUS is %08h after the software cleared every event", value));
    endtask

    // ------------------------------------------------------------------
    // FIFO overflow with the core clocks stopped, and CLEAR
    // ------------------------------------------------------------------

    task automatic run_fifo_overflow();
        logic [31:0] value;
        logic [31:0] count;
        logic [31:0] crc;
        logic [31:0] overflows;
        int          stop_index;
        int          restart_index;
        int          total;
        int          clear_before;
        int          clear_after;
        bit          matched;
        int          first_stream;
        deadline = 3.5e6;
        load_case("frame_rng");
        start_bench(1'b0);
        bus_write(REG_IRQ_ENABLE, IRQ_ERROR);
        apply_setup();
        wait_ns(1000.0);

        first_stream = sample_count < 3200 ? sample_count : 3200;
        stream_start(0, first_stream);
        while (stream_position < 1200) begin
            service_records();
            hclk_cycles(20);
        end
        @(negedge clk_core_rng);
        core_clocks_run = 1'b0;
        stop_index = offered_count;
        #(1500.0 + random_range(0, 200));
        core_clocks_run = 1'b1;
        restart_index = offered_count;
        while (!stream_done) begin
            service_records();
            hclk_cycles(20);
        end
        stream_wait();
        wait_ns(3000.0);

        total = offered_count;
        bus_read(REG_FIFO_OVERFLOWS, overflows);
        read_capture(count, crc);
        note($sformatf("core clocks stopped for samples %0d to %0d: FIFO_OVERFLOWS %0d, CAP_COUNT %0d of %0d",
                       stop_index, restart_index, overflows, count, total));
        if (count + overflows != total)
            fail($sformatf("CAP_COUNT %0d + FIFO_OVERFLOWS %0d differ from the %0d samples offered", count,
                           overflows, total));
        if (overflows + 16 < restart_index - stop_index - 4 || overflows > restart_index - stop_index)
            fail($sformatf("FIFO_OVERFLOWS %0d does not fit %0d samples offered while the core stood",
                           overflows, restart_index - stop_index));

        // The dropped samples are one contiguous run after the FIFO filled
        matched = 1'b0;
        for (int start = stop_index - 8; start <= stop_index + 40 && !matched; start++) begin
            if (start >= 0 && start + int'(overflows) <= total) begin
                if (crc_range(crc_range(32'hFFFF_FFFF, 0, start), start + int'(overflows), total) == crc)
                    matched = 1'b1;
            end
        end
        if (!matched)
            fail($sformatf("CAP_CRC %08h matches no run of %0d dropped samples near sample %0d", crc, overflows,
                           stop_index));

        // ERROR interrupt from the overflow count
        bus_read(REG_IRQ_STATUS, value);
        if (value[2] !== 1'b1)
            fail("IRQ_STATUS.ERROR is clear after FIFO_OVERFLOWS changed");
        if (irq !== 1'b1)
            fail("irq is low with IRQ_STATUS.ERROR enabled and set");
        bus_write(REG_IRQ_STATUS, IRQ_ERROR);
        hclk_cycles(3);
        if (irq !== 1'b0)
            fail("irq stays high after IRQ_STATUS.ERROR was cleared");

        // CLEAR with the bank idle
        wait_ns(2.0 * SYMBOL_NS);
        bus_write(REG_CTRL, CTRL_RX_EN | CTRL_CLEAR);
        expect_register(REG_CTRL, CTRL_RX_EN, 32'hFFFF_FFFF, "CLEAR reads 0");
        wait_ns(1000.0);
        expect_register(REG_CAP_COUNT, 32'h0, 32'hFFFF_FFFF, "after CLEAR");
        expect_register(REG_CAP_CRC, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after CLEAR");
        expect_register(REG_FIFO_OVERFLOWS, 32'h0, 32'hFFFF, "after CLEAR");
        expect_register(REG_SLOT_CYCLES, 32'h0, 32'hFFFF, "after CLEAR");
        expect_register(REG_RX_FAILS, 32'h0, 32'hFFFF_FFFF, "after CLEAR");
        expect_register(REG_STATUS, 32'h0, STATUS_OVERRUN, "after CLEAR");
        expect_register(REG_REC_STATUS, 32'h0, 32'hFFFF_0000, "after CLEAR");
        expect_register(REG_PAY_STATUS, 32'h0, 32'hFFFF_0000, "after CLEAR");

        // CLEAR while samples stream: the counters restart at a sample between the two marks.
        // The bank stood at the CLEAR, so the first slot after it is a whole one of 160 cycles.
        total = offered_count;
        stream_start(first_stream, sample_count < first_stream + 1600 ? sample_count : first_stream + 1600);
        value = 32'h0;
        while (value[15:0] == 16'h0 && stream_position < first_stream + 700) begin
            bus_read(REG_SLOT_CYCLES, value);
            hclk_cycles(1);
        end
        if (value[15:0] == 16'h0)
            fail("SLOT_CYCLES stayed 0 for 700 samples after the stream resumed");
        else if (value[15:0] != 16'd160)
            fail($sformatf("SLOT_CYCLES first read %0d after CLEAR, a whole ranging slot takes 160", value[15:0]));
        else
            note($sformatf("SLOT_CYCLES read 160 after %0d samples of the resumed stream",
                           stream_position - first_stream));
        wait (stream_position >= first_stream + 700);
        @(negedge hclk);
        clear_before = offered_count;
        bus_write(REG_CTRL, CTRL_RX_EN | CTRL_CLEAR);
        clear_after = offered_count;
        stream_wait();
        wait_ns(3000.0);
        read_capture(count, crc);
        if (count > offered_count - clear_before || count + 40 < offered_count - clear_after)
            fail($sformatf("CAP_COUNT %0d after a CLEAR between samples %0d and %0d of %0d", count, clear_before,
                           clear_after, offered_count));
        else if (crc_range(32'hFFFF_FFFF, offered_count - int'(count), offered_count) != crc)
            fail($sformatf("CAP_CRC %08h is not the CRC of the last %0d samples", crc, count));
        expect_register(REG_FIFO_OVERFLOWS, 32'h0, 32'hFFFF, "after CLEAR while streaming");

        run_ring_full();
    endtask

    // Long preamble: the case's phase reference symbol repeated, so that the air signal
    // stays continuous. Its first sample is returned.
    function automatic int build_long_preamble(input int symbols);
        int reference_start;
        reference_start = -1;
        for (int k = 0; k < expected_records && reference_start < 0; k++)
            if (record_mem[4 * k][20])
                reference_start = int'(record_mem[4 * k + 1]);
        if (reference_start < 0 || reference_start + 384 * symbols > SAMPLE_DEPTH) begin
            fail($sformatf("the case cannot give a preamble of %0d symbols", symbols));
            return -1;
        end
        for (int k = reference_start + 384; k < reference_start + 384 * symbols; k++)
            sample_mem[k] = sample_mem[k - 384];
        return reference_start;
    endfunction

    // Check and release records of the long preamble, symbol numbers counted from the phase reference
    task automatic release_preamble_records(input int count, input int first_symbol, input int reference_start,
                                            input string context_text);
        logic [31:0] word;
        for (int n = 0; n < count; n++) begin
            bus_read(RECORD_BASE + 16'(16 * (local_rptr % 128)), word);
            if (word[15:0] != first_symbol + n || word[20] != (first_symbol + n == 0) || word[19:18] != 2'b00)
                fail($sformatf("%s: record %0d has word 0 %08h, expected symbol %0d", context_text, n, word,
                               first_symbol + n));
            bus_read(RECORD_BASE + 16'(16 * (local_rptr % 128) + 4), word);
            if (word != reference_start + 384 * (first_symbol + n))
                fail($sformatf("%s: record %0d starts at %0d, expected %0d", context_text, n, word,
                               reference_start + 384 * (first_symbol + n)));
            bus_write(REG_REC_RELEASE, 32'h0);
            local_rptr++;
        end
    endtask

    // Record ring full. With an SFD that never comes, tracking writes a record for every
    // symbol. The ring fills twice, the second time with REC_RPTR at an odd value.
    localparam int RING_SYMBOLS  = 140;
    localparam int REFILL_COUNT  = 60;

    task automatic run_ring_full();
        logic [31:0] value;
        int          reference_start;
        int          drops_first;
        int          drops_total;
        int          first_new;
        int          waits0;
        int          waits1;
        logic        error;
        int          worst_wait;
        int          stop;

        reference_start = build_long_preamble(RING_SYMBOLS + REFILL_COUNT + 16);
        if (reference_start < 0)
            return;

        bus_write(REG_CTRL, 32'h0);
        wait_ns(1000.0);
        service_records();
        bus_write(REG_FRAME_CFG, 32'h00FF_0400 | {24'h0, setup_value(REG_FRAME_CFG) & 32'hFF});
        bus_write(REG_CTRL, CTRL_CLEAR);
        wait_ns(1000.0);
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR);
        bus_write(REG_CTRL, CTRL_RX_EN);
        wait_ns(1000.0);

        // Reference writes of unchanged taps while the bank reads the table: each waits at most a slot
        worst_wait = 0;
        offered_count = 0;
        stop = reference_start + 384 * RING_SYMBOLS;
        stream_start(0, stop);
        wait (stream_position >= reference_start + 384 * 4);
        @(negedge hclk);
        for (int n = 0; n < 16; n += 2) begin
            bus_pair(setup_mem[n][47:32], setup_mem[n][31:0], setup_mem[n + 1][47:32], setup_mem[n + 1][31:0],
                     waits0, waits1, error);
            if (error !== 1'b0)
                fail("reference write while receiving got an ERROR response");
            if (waits1 > worst_wait)
                worst_wait = waits1;
            hclk_cycles(random_range(1, 60));
        end
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        note($sformatf("reference writes while receiving waited at most %0d cycles", worst_wait));
        if (worst_wait > 110)
            fail($sformatf("a reference write waited %0d hclk cycles, more than a slot and the crossing", worst_wait));

        // 128 unreleased records fill the ring and the rest are dropped
        bus_read(REG_REC_STATUS, value);
        drops_first = int'(value[31:16]);
        note($sformatf("ring full: REC_STATUS %08h", value));
        if (8'(value[7:0] - value[15:8]) != 8'd128)
            fail($sformatf("REC_WPTR %0d and REC_RPTR %0d with the ring full, expected 128 apart", value[7:0],
                           value[15:8]));
        if (drops_first == 0)
            fail("REC_DROPS is 0 after more than 128 records with none released");
        expect_register(REG_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "after records were dropped");

        // Release some, then fill the ring again
        release_preamble_records(REFILL_COUNT, 0, reference_start, "full ring");
        stream_start(stop, stop + 384 * (REFILL_COUNT + 4));
        stop = stop + 384 * (REFILL_COUNT + 4);
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        bus_read(REG_REC_STATUS, value);
        drops_total = int'(value[31:16]);
        note($sformatf("ring full again with REC_RPTR %0d: REC_STATUS %08h", local_rptr, value));
        if (8'(value[7:0] - value[15:8]) != 8'd128)
            fail($sformatf("REC_WPTR %0d and REC_RPTR %0d with the ring full again, expected 128 apart", value[7:0],
                           value[15:8]));
        if (drops_total <= drops_first)
            fail($sformatf("REC_DROPS stayed at %0d when the ring filled again", drops_total));
        release_preamble_records(128 - REFILL_COUNT, REFILL_COUNT, reference_start, "full ring");
        release_preamble_records(REFILL_COUNT, 128 + drops_first, reference_start, "refilled ring");
        expect_register(REG_REC_STATUS, {8'h0, local_rptr, local_rptr}, 32'h0000_FFFF, "after every release");

        // The next record follows the dropped ones
        got_records = 0;
        records_exact = 1'b0;
        stream_start(stop, stop + 384 * 6);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        if (got_records == 0) begin
            fail("no record came after the ring was released");
        end else begin
            first_new = got_record[0][15:0];
            if (first_new != 128 + REFILL_COUNT + drops_total)
                fail($sformatf("first record after the full ring is symbol %0d, expected %0d after %0d drops",
                               first_new, 128 + REFILL_COUNT + drops_total, drops_total));
            else
                note($sformatf("%0d records dropped, the next record is symbol %0d", drops_total, first_new));
        end

        // An event is flagged once
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR);
        wait_ns(2000.0);
        expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no event since the last clear");

        bus_write(REG_CTRL, CTRL_RX_EN | CTRL_CLEAR);
        wait_ns(1000.0);
        expect_register(REG_REC_STATUS, 32'h0, 32'hFFFF_0000, "REC_DROPS after CLEAR");
        expect_register(REG_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "CLEAR zeroed REC_DROPS");
    endtask

    // ------------------------------------------------------------------
    // Domain resets alone in mid-traffic
    // ------------------------------------------------------------------

    // Word on offer until taken
    bit          offer_watch = 1'b0;
    logic [31:0] offer_word = 32'h0;
    bit          offer_last_seen = 1'b0;
    bit          offer_taken = 1'b0;
    bit          offer_taken_last = 1'b0;

    initial begin
        forever begin
            wait (offer_watch);
            @(negedge hclk);
            #1.5;
            if (offer_watch) begin
                if (pay_valid !== 1'b1) begin
                    fail($sformatf("pay_valid fell while %08h was on offer", offer_word));
                    offer_watch = 1'b0;
                end else if (pay_data !== offer_word) begin
                    fail($sformatf("pay_data changed from %08h to %08h while on offer", offer_word, pay_data));
                    offer_watch = 1'b0;
                end else if (offer_last_seen && pay_last !== 1'b1) begin
                    fail("pay_last fell on the word on offer");
                    offer_watch = 1'b0;
                end else begin
                    if (pay_last === 1'b1)
                        offer_last_seen = 1'b1;
                    if (pay_ready) begin
                        offer_taken = 1'b1;
                        offer_taken_last = pay_last;
                        offer_watch = 1'b0;
                    end
                end
            end
        end
    end

    task automatic take_words(input int count);
        ready_budget = count;
        for (int n = 0; n < 200 && ready_budget > 0; n++)
            @(negedge hclk);
        if (ready_budget > 0) begin
            fail($sformatf("%0d of %0d words offered within 200 cycles of pay_ready", count - ready_budget, count));
            ready_budget = 0;
        end
    endtask

    task automatic wait_words(input int count, input realtime limit_ns, input string context_text);
        realtime start;
        start = $realtime;
        while (got_words < count && $realtime - start < limit_ns)
            @(negedge hclk);
        if (got_words < count)
            fail($sformatf("%s: %0d payload words taken after %0.0f ns, expected %0d", context_text, got_words,
                           limit_ns, count));
    endtask

    localparam int DOMAIN_ADC  = 0;
    localparam int DOMAIN_CORE = 1;
    localparam int DOMAIN_HCLK = 2;

    int      reset_low_index = 0;
    int      reset_high_index = 0;

    task automatic pulse_reset(input int domain);
        realtime width;
        width = 150.0 + random_range(0, 250) + 0.001 * random_range(0, 999);
        #(0.001 * random_range(1, 15000));
        reset_low_index = offered_count;
        if (domain == DOMAIN_ADC) begin
            rst_adc_n = 1'b0;
        end else begin
            payload_may_vanish = 1'b1;
            rst_core_n = 1'b0;
        end
        note($sformatf("%s asserted for %0.3f ns at sample %0d",
                       choose(domain == DOMAIN_ADC, "rst_adc_n", "rst_core_n"),
                       width, reset_low_index));
        #(width);
        if (domain == DOMAIN_ADC)
            rst_adc_n = 1'b1;
        else
            rst_core_n = 1'b1;
        reset_high_index = offered_count;
    endtask

    // hresetn is pulsed by the bus owner, with a read in the first cycle after it rises
    task automatic pulse_hresetn();
        logic [31:0] data;
        int          waits;
        logic        error;
        logic        first;
        realtime     width;
        width = 150.0 + random_range(0, 250);
        #(0.001 * random_range(1, 9000));
        reset_low_index = offered_count;
        hresetn = 1'b0;
        payload_forbidden = 1'b1;
        note($sformatf("hresetn asserted at sample %0d", reset_low_index));
        #(width);
        @(negedge hclk);
        hresetn = 1'b1;
        reset_high_index = offered_count;
        port_immediate = 1'b1;
        bus_raw(1'b0, REG_FRAME_CFG, 3'd2, 32'h0, data, waits, error, first);
        if (error !== 1'b0 || waits != 0 || data !== reset_value(REG_FRAME_CFG))
            fail($sformatf("read in the first cycle after hresetn rose: FRAME_CFG %08h, %0d waits, error %b",
                           data, waits, error));
        bus_raw(1'b0, REG_IRQ_ENABLE, 3'd2, 32'h0, data, waits, error, first);
        if (error !== 1'b0 || waits != 0 || data !== 32'h0)
            fail($sformatf("second read after hresetn rose: IRQ_ENABLE %08h, %0d waits, error %b", data, waits,
                           error));
    endtask

    // Records of the first frame: a prefix of the case, then only fresh frames, nothing twice
    task automatic check_record_sequence(input int first, input int stop, input int must_reach);
        int prefix;
        int symbol;
        prefix = 0;
        while (first + prefix < stop && prefix < expected_records) begin
            bit same;
            same = 1'b1;
            for (int w = 0; w < 4; w++)
                if (got_record[4 * (first + prefix) + w] !== record_mem[4 * prefix + w])
                    same = 1'b0;
            if (!same)
                break;
            prefix++;
        end
        if (prefix < must_reach)
            fail($sformatf("only %0d records before the reset match the case, %0d had been written", prefix,
                           must_reach));
        symbol = -1;
        for (int k = first + prefix; k < stop; k++) begin
            int number;
            number = got_record[4 * k][15:0];
            if (number != 0 && number != symbol + 1)
                fail($sformatf("record %0d after the reset has symbol %0d after symbol %0d", k - first, number,
                               symbol));
            symbol = number;
        end
        for (int k = first; k < stop; k++)
            for (int m = k + 1; m < stop; m++)
                if (got_record[4 * k] === got_record[4 * m] && got_record[4 * k + 1] === got_record[4 * m + 1])
                    fail($sformatf("record %0d is delivered twice (symbol %0d at position %0d)", k - first,
                                   got_record[4 * k][15:0], got_record[4 * k + 1]));
        note($sformatf("%0d records in the first frame, %0d match the case before the reset", stop - first,
                       prefix));
    endtask

    task automatic run_reset(input int domain);
        logic [31:0] value;
        logic [31:0] count;
        logic [31:0] crc;
        logic [31:0] rec_status;
        logic [31:0] pay_status;
        int          reset_at;
        int          payload_start;
        int          stop_a;
        int          words_before;
        int          written_before;
        int          records_a;
        bit          matched;
        deadline = 3.0e6;
        load_case("frame_rng");
        start_bench(1'b0);
        apply_setup();
        wait_ns(1000.0);

        // First frame, cut by the reset in the middle of a payload symbol half way through the payload
        reset_at = payload_symbol_start() + 192;
        payload_start = first_payload_start();
        stop_a = reset_at + 3 * 384 < sample_count ? reset_at + 3 * 384 : sample_count;
        records_exact = 1'b0;
        payload_exact = 1'b1;
        written_before = 0;
        words_before = 0;
        stream_start(0, stop_a);

        // Words and records are left waiting so that the reset finds them buffered
        while (stream_position < reset_at) begin
            if (domain != DOMAIN_ADC && stream_position >= payload_start)
                ready_policy = READY_LOW;
            if (stream_position < reset_at - 2 * 384)
                service_records();
            hclk_cycles(8);
        end
        bus_read(REG_REC_STATUS, rec_status);
        bus_read(REG_PAY_STATUS, pay_status);
        written_before = int'(rec_status[7:0] - local_rptr) + got_records;
        words_before = got_words;
        if (domain != DOMAIN_ADC && (written_before == got_records || pay_status[8:0] == 0))
            fail($sformatf("%0d records unread and %0d words buffered when the reset came; the test needs both",
                           written_before - got_records, pay_status[8:0]));
        note($sformatf("%0d records unread and %0d payload words buffered at the reset", written_before - got_records,
                       pay_status[8:0]));

        // Word on offer at the core reset
        if (domain == DOMAIN_CORE) begin
            payload_exact = 1'b0;
            @(negedge hclk);
            #1;
            if (pay_valid !== 1'b1)
                fail("no payload word on offer when the core reset came");
            offer_word = pay_data;
            offer_last_seen = 1'b0;
            offer_taken = 1'b0;
            offer_watch = pay_valid === 1'b1;
        end
        if (domain == DOMAIN_ADC)
            payload_exact = 1'b0;
        if (domain == DOMAIN_HCLK)
            pulse_hresetn();
        else
            pulse_reset(domain);
        after_reset(domain);
        ready_policy = READY_ALWAYS;
        while (!stream_done) begin
            service_records();
            hclk_cycles(20);
        end
        stream_wait();
        wait_ns(2.0 * SYMBOL_NS);
        service_records();
        records_a = got_records;
        check_record_sequence(0, records_a, domain == DOMAIN_ADC ? written_before : 0);
        if (got_words > expected_words)
            fail($sformatf("%0d payload words for a frame that has %0d", got_words, expected_words));
        if (domain == DOMAIN_HCLK && got_words != words_before)
            fail($sformatf("%0d payload words came after the reset emptied the buffer", got_words - words_before));
        if (domain == DOMAIN_CORE && got_words != words_before + 1)
            fail($sformatf("%0d payload words came after the core reset, only the word on offer may", got_words -
                           words_before));
        bus_read(REG_IRQ_STATUS, value);
        if (value[0] !== 1'b0)
            fail("IRQ_STATUS.FRAME_DONE is set for a frame that the reset ended");

        // Closing word of the flush
        if (domain == DOMAIN_ADC) begin
            int prefix;
            prefix = 0;
            while (prefix < got_words && prefix < expected_words && got_payload[prefix] === payload_mem[prefix]
                   && got_payload_last[prefix] === 1'b0)
                prefix++;
            if (prefix == 0)
                fail("no payload word of the frame came before rst_adc_n, the test needs some");
            else if (got_words != prefix + 1 || got_payload[prefix] !== 32'h0 || got_payload_last[prefix] !== 1'b1)
                fail($sformatf("%0d words of the frame cut by rst_adc_n, then %0d more (%08h/%b first); expected one closing word of zero with pay_last",
                               prefix, got_words - prefix, got_payload[prefix], got_payload_last[prefix]));
            else
                note($sformatf("the flush closed the frame after %0d words with a word of zero", prefix));
            if (value[3] !== 1'b1)
                fail("IRQ_STATUS.PAY_CUT is clear after the closing word of the flush");
        end

        // Capture count and CRC against the samples that could have been taken
        read_capture(count, crc);
        matched = 1'b0;
        case (domain)
            DOMAIN_ADC: begin
                // A prefix before the reset and an unbroken run up to the last sample
                for (int taken = reset_low_index; taken >= reset_low_index - 40 && taken >= 0 && !matched;
                     taken--) begin
                    int resume;
                    resume = offered_count - (int'(count) - taken);
                    if (resume >= reset_high_index && resume <= reset_high_index + 64)
                        if (crc_range(crc_range(32'hFFFF_FFFF, 0, taken), resume, offered_count) == crc)
                            matched = 1'b1;
                end
            end
            DOMAIN_CORE: begin
                int resume;
                resume = offered_count - int'(count);
                if (resume >= reset_high_index && resume <= reset_high_index + 160)
                    matched = crc_range(32'hFFFF_FFFF, resume, offered_count) == crc;
            end
            default: begin
                if (int'(count) >= reset_low_index - 40 && int'(count) <= reset_high_index + 48)
                    matched = crc_range(32'hFFFF_FFFF, 0, int'(count)) == crc;
            end
        endcase
        if (!matched)
            fail($sformatf("CAP_COUNT %0d / CAP_CRC %08h fit no set of taken samples (reset from %0d to %0d of %0d)",
                           count, crc, reset_low_index, reset_high_index, offered_count));
        else
            note($sformatf("CAP_COUNT %0d and CAP_CRC %08h match the samples taken around the reset", count, crc));

        // Second frame from a clean start must match the case exactly
        payload_forbidden = 1'b0;
        bus_write(REG_CTRL, 32'h0);
        wait_ns(1000.0);
        expect_register(REG_STATUS, 32'h0, 32'hE, "receiver idle after RX_EN was cleared");
        service_records();
        bus_write(REG_CTRL, CTRL_CLEAR);
        if (domain == DOMAIN_HCLK)
            apply_configuration();
        wait_ns(1000.0);
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR | IRQ_PAY_CUT);
        bus_write(REG_CTRL, CTRL_RX_EN);
        wait_ns(1000.0);
        record_base = got_records;
        payload_base = got_words;
        payload_checked = got_words;
        records_exact = 1'b1;
        offered_count = 0;
        stream_start(0, sample_count);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        check_case_status(1'b0, 1'b1, 0);
        if (domain == DOMAIN_HCLK)
            reset_hclk_core_stopped();
    endtask

    // hresetn while clk_core stands still. The core can only answer the ring handshake once
    // its clock runs again, and until then the fabric side must keep both rings empty.
    task automatic reset_hclk_core_stopped();
        logic [31:0] value;
        bus_read(REG_REC_STATUS, value);
        if (value[7:0] == 8'h0 || value[7:0] != value[15:8])
            fail($sformatf("REC_STATUS %08h before the fabric reset, the test needs written and released records",
                           value));
        @(negedge clk_core_rng);
        core_clocks_run = 1'b0;
        hclk_cycles(4);
        pulse_hresetn();
        hclk_cycles(40);
        expect_register(REG_REC_STATUS, 32'h0, 32'h0000_FFFF, "hresetn with clk_core stopped");
        expect_register(REG_PAY_STATUS, 32'h0, 32'h0000_01FF, "hresetn with clk_core stopped");
        core_clocks_run = 1'b1;
        wait_ns(2000.0);
        expect_register(REG_REC_STATUS, 32'h0, 32'h0000_FFFF, "clk_core running again after hresetn");
        expect_register(REG_PAY_STATUS, 32'h0, 32'h0000_01FF, "clk_core running again after hresetn");
        expect_register(REG_STATUS, 32'h0, 32'hE, "receiver idle after hresetn with clk_core stopped");
        note("rings checked after hresetn with clk_core stopped");
    endtask

    // First sample of the middle payload symbol of the case, from its records
    function automatic int payload_symbol_start();
        int payload_records[$];
        for (int k = 0; k < expected_records; k++)
            if (record_mem[4 * k][19])
                payload_records.push_back(k);
        if (payload_records.size() < 4) begin
            fail($sformatf("the case has %0d payload records, too few for a reset in the payload",
                           payload_records.size()));
            return sample_count / 2;
        end
        return int'(record_mem[4 * payload_records[payload_records.size() / 2] + 1]);
    endfunction

    function automatic int first_payload_start();
        for (int k = 0; k < expected_records; k++)
            if (record_mem[4 * k][19])
                return int'(record_mem[4 * k + 1]);
        return sample_count;
    endfunction

    // Outcomes right after a reset, from the software side
    task automatic after_reset(input int domain);
        logic [31:0] first_count;
        bit          seen;
        int          taken;
        case (domain)
            DOMAIN_ADC: begin
                poll_register(REG_STATUS, 32'hE, 32'h2, 10000.0, "receiver back in acquisition after rst_adc_n",
                              seen);
            end
            DOMAIN_CORE: begin
                poll_register(REG_REC_STATUS, 32'hFFFF_FFFF, 32'h0, 5000.0, "record ring emptied by rst_core_n",
                              seen);
                record_pointer_reset = 1'b1;
                taken = got_words;
                ready_policy = READY_COUNT;
                take_words(1);
                ready_policy = READY_LOW;
                hclk_cycles(2);
                if (!offer_taken || !offer_taken_last || got_payload[taken] !== offer_word)
                    fail($sformatf("word on offer at rst_core_n: taken %b as %08h with pay_last %b, expected %08h with pay_last",
                                   offer_taken, got_payload[taken], offer_taken_last, offer_word));
                expect_register(REG_IRQ_STATUS, IRQ_PAY_CUT, IRQ_PAY_CUT, "word on offer at rst_core_n taken");
                poll_register(REG_PAY_STATUS, 32'hFFFF_01FF, 32'h0, 5000.0, "payload buffer emptied by rst_core_n",
                              seen);
                hclk_cycles(2);
                if (pay_valid !== 1'b0)
                    fail("pay_valid is high with the payload buffer emptied by rst_core_n");
                payload_may_vanish = 1'b0;
                payload_forbidden = 1'b1;
                poll_register(REG_STATUS, 32'hE, 32'h2, 10000.0, "acquisition restarted by itself after rst_core_n",
                              seen);
                expect_register(REG_CTRL, CTRL_RX_EN, 32'hFFFF_FFFF, "configuration kept through rst_core_n");
                expect_register(REG_FREQ_STEP, setup_value(REG_FREQ_STEP), 32'hFFFF_FFFF,
                                "configuration kept through rst_core_n");
            end
            default: begin
                for (int n = 0; n < REGISTER_COUNT; n++) begin
                    logic [15:0] offset;
                    offset = register_offset(n);
                    if (writable_mask(offset) != 0)
                        expect_register(offset, reset_value(offset), 32'hFFFF_FFFF, "after hresetn");
                end
                expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after hresetn");
                poll_register(REG_REC_STATUS, 32'hFFFF_FFFF, 32'h0, 5000.0, "record ring emptied by hresetn", seen);
                record_pointer_reset = 1'b1;
                poll_register(REG_PAY_STATUS, 32'hFFFF_01FF, 32'h0, 5000.0, "payload buffer emptied by hresetn",
                              seen);
                wait_ns(1000.0);
                bus_read(REG_CAP_COUNT, first_count);
                wait_ns(3000.0);
                expect_register(REG_CAP_COUNT, first_count, 32'hFFFF_FFFF, "core stopped after hresetn cleared RX_EN");
                expect_register(REG_STATUS, 32'h0, 32'hE, "receiver idle after hresetn");
            end
        endcase
    endtask

    function automatic logic [31:0] setup_value(input logic [15:0] address);
        logic [31:0] value;
        value = reset_value(address);
        for (int n = 0; n < setup_count; n++)
            if (setup_mem[n][47:32] == address)
                value = setup_mem[n][31:0];
        return value;
    endfunction

    // ------------------------------------------------------------------
    // Register map, responses and the reference write path
    // ------------------------------------------------------------------

    logic [31:0] pattern_list [0:3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};

    task automatic run_ahb();
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] pattern;
        logic [15:0] offset;
        int          waits;
        int          waits0;
        int          waits1;
        logic        error;
        logic        first;
        bit          seen;
        logic [15:0] unmapped [0:7];
        deadline = 1.0e6;
        start_bench(1'b0);

        // Reset values
        for (int n = 0; n < REGISTER_COUNT; n++) begin
            offset = register_offset(n);
            expect_register(offset, reset_value(offset), 32'hFFFF_FFFF, "reset value");
        end

        // Read-write fields with walking patterns, then reset values again
        for (int n = 0; n < REGISTER_COUNT; n++) begin
            offset = register_offset(n);
            if (writable_mask(offset) != 0) begin
                foreach (pattern_list[p]) begin
                    pattern = pattern_list[p];
                    bus_write(offset, pattern);
                    expect_register(offset, pattern & writable_mask(offset), 32'hFFFF_FFFF,
                                    $sformatf("after writing %08h", pattern));
                end
                bus_write(offset, reset_value(offset));
            end
        end
        bus_write(REG_CTRL, 32'h0);
        wait_ns(1000.0);

        // Writes of ones change no read-only register, and IRQ_STATUS has nothing to clear
        for (int n = 0; n < REGISTER_COUNT; n++) begin
            offset = register_offset(n);
            if (writable_mask(offset) == 0 && offset != REG_REC_RELEASE) begin
                bus_write(offset, 32'hFFFF_FFFF);
                expect_register(offset, reset_value(offset), 32'hFFFF_FFFF,
                                "after writing ones to a read-only register");
            end
        end

        // Unmapped addresses read as zero and ignore writes
        unmapped = '{16'h04C, 16'h100, 16'h400, 16'h7FC, 16'h1500, 16'h2468, 16'h8000, 16'hFFFC};
        foreach (unmapped[n]) begin
            bus_write(unmapped[n], 32'hFFFF_FFFF);
            expect_register(unmapped[n], 32'h0, 32'hFFFF_FFFF, "unmapped address");
        end
        for (int n = 0; n < REGISTER_COUNT; n++) begin
            offset = register_offset(n);
            expect_register(offset, reset_value(offset), 32'hFFFF_FFFF, "after writes to unmapped addresses");
        end

        // Reference table: write-only, posted, a second write waits for the first
        expect_register(REF_TABLE_BASE, 32'h0, 32'hFFFF_FFFF, "reference table read");
        expect_register(16'h14FC, 32'h0, 32'hFFFF_FFFF, "reference table read");
        bus_raw(1'b1, REF_TABLE_BASE + 16'h10, 3'd2, 32'h0000_0ABC, data, waits, error, first);
        if (error !== 1'b0 || waits != 0)
            fail($sformatf("posted reference write: %0d wait states, error %b", waits, error));
        bus_read(REG_STATUS, value);
        if (value[5] !== 1'b1)
            fail("STATUS.REF_BUSY is clear right after a reference write");
        poll_register(REG_STATUS, STATUS_REF_BUSY, 32'h0, 2000.0, "reference write applied", seen);
        bus_pair(REF_TABLE_BASE + 16'h14, 32'h0000_0123, REF_TABLE_BASE + 16'h18, 32'h0000_0456, waits0,
                         waits1, error);
        if (error !== 1'b0)
            fail("back-to-back reference writes got an ERROR response");
        if (waits0 != 0)
            fail($sformatf("first of two reference writes took %0d wait states", waits0));
        if (waits1 == 0)
            fail("second reference write did not wait for the first to be applied");
        else
            note($sformatf("second reference write waited %0d cycles", waits1));
        poll_register(REG_STATUS, STATUS_REF_BUSY, 32'h0, 2000.0, "reference writes applied", seen);

        // Byte and halfword transfers get a two-cycle ERROR and change nothing
        bus_write(REG_FREQ_STEP, 32'h0012_3456);
        for (int size = 0; size < 4; size++) begin
            if (size != 2) begin
                bus_raw(1'b1, REG_FREQ_STEP, 3'(size), 32'hFFFF_FFFF, data, waits, error, first);
                check_error_response(size, 1'b1, REG_FREQ_STEP, waits, error, first);
                bus_raw(1'b1, REG_CTRL, 3'(size), 32'hFFFF_FFFF, data, waits, error, first);
                check_error_response(size, 1'b1, REG_CTRL, waits, error, first);
                bus_raw(1'b0, REG_ID, 3'(size), 32'h0, data, waits, error, first);
                check_error_response(size, 1'b0, REG_ID, waits, error, first);
                bus_raw(1'b1, REF_TABLE_BASE, 3'(size), 32'hFFFF_FFFF, data, waits, error, first);
                check_error_response(size, 1'b1, REF_TABLE_BASE, waits, error, first);
                bus_raw(1'b0, RECORD_BASE, 3'(size), 32'h0, data, waits, error, first);
                check_error_response(size, 1'b0, RECORD_BASE, waits, error, first);
            end
        end
        expect_register(REG_FREQ_STEP, 32'h0012_3456, 32'hFFFF_FFFF, "after byte and halfword writes");
        expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "after byte and halfword writes");
        expect_register(REG_STATUS, 32'h0, STATUS_REF_BUSY, "after byte and halfword reference writes");

        // An address phase held by another slave's wait state draws no response
        hready_hold = 1'b1;
        u_ahb.held_phase_responses = 0;
        hready_hold_cycles = 4;
        bus_raw(1'b1, REG_FREQ_STEP, 3'd0, 32'h0, data, waits, error, first);
        if (u_ahb.held_phase_responses != 0)
            fail($sformatf("the slave responded in %0d cycles to an address phase not yet taken",
                           u_ahb.held_phase_responses));
        check_error_response(0, 1'b1, REG_FREQ_STEP, waits, error, first);

        // Record window: one wait state, reads of stale content allowed
        bus_read(RECORD_BASE, value);
        bus_read(16'h0FFC, value);

        // Interrupt and W1C from a FIFO overflow with the core clocks stopped
        bus_write(REG_FREQ_STEP, 32'h0);
        run_overflow_interrupt();
    endtask

    task automatic check_error_response(input int size, input logic write, input logic [15:0] address,
                                        input int waits, input logic error, input logic first);
        if (error !== 1'b1 || first !== 1'b1 || waits != 1)
            fail($sformatf("%s of %s, hsize %0d: hresp %b then %b, %0d wait states; expected a two-cycle ERROR",
                           choose(write, "write", "read"), register_name(address), size, first, error, waits));
    endtask

    // With RX_EN clear the FIFO still fills; 40 samples into a stopped core drop exactly 24
    task automatic run_overflow_interrupt();
        logic [31:0] value;
        for (int n = 0; n < 40; n++)
            sample_mem[n] = {7'h0, 1'b0, 12'(n * 37), 12'(n * 91)};
        @(negedge clk_core_rng);
        core_clocks_run = 1'b0;
        hclk_cycles(2);
        stream_samples(0, 40);
        hclk_cycles(4);
        core_clocks_run = 1'b1;
        wait_ns(1000.0);
        expect_register(REG_FIFO_OVERFLOWS, 32'd24, 32'hFFFF, "40 samples into a full FIFO of 16");
        expect_register(REG_CAP_COUNT, 32'h0, 32'hFFFF_FFFF, "samples taken with RX_EN clear");

        bus_read(REG_IRQ_STATUS, value);
        if (value !== IRQ_ERROR)
            fail($sformatf("IRQ_STATUS is %08h after an overflow, expected ERROR alone", value));
        if (irq !== 1'b0)
            fail("irq is high with IRQ_ENABLE clear");
        bus_write(REG_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_RECORD);
        hclk_cycles(2);
        if (irq !== 1'b0)
            fail("irq is high with only other bits enabled");
        bus_write(REG_IRQ_ENABLE, IRQ_ERROR);
        hclk_cycles(2);
        if (irq !== 1'b1)
            fail("irq is low with IRQ_STATUS.ERROR enabled");
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD);
        expect_register(REG_IRQ_STATUS, IRQ_ERROR, 32'hFFFF_FFFF, "W1C of other bits");
        bus_write(REG_IRQ_STATUS, IRQ_ERROR);
        expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "W1C of ERROR");
        if (irq !== 1'b0)
            fail("irq is high after IRQ_STATUS was cleared");

        // CLEAR zeroes FIFO_OVERFLOWS, which is one ERROR event. It is cleared in the
        // first cycle that irq shows it, and must not come back.
        bus_write(REG_CTRL, CTRL_CLEAR);
        for (int n = 0; n < 200 && irq !== 1'b1; n++)
            @(negedge hclk);
        if (irq !== 1'b1) begin
            fail("irq did not rise after CLEAR zeroed FIFO_OVERFLOWS");
        end else begin
            port_immediate = 1'b1;
            bus_write(REG_IRQ_STATUS, IRQ_ERROR);
        end
        hclk_cycles(40);
        expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "40 cycles after the CLEAR event was cleared");
        if (irq !== 1'b0)
            fail("irq is high again after the single ERROR event of CLEAR was cleared");
        expect_register(REG_FIFO_OVERFLOWS, 32'h0, 32'hFFFF, "after CLEAR");
        expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CLEAR reads 0");
    endtask

    // ------------------------------------------------------------------
    // Transmit bus with resets in the middle
    // ------------------------------------------------------------------

    // rst_tx_n pulses at random phases, some shorter than a clk_tx cycle, beside the rest of a run
    initial begin
        wait (configured);
        forever begin
            wait (tx_reset_pulses > 0);
            repeat (random_range(40, 400)) @(posedge clk_tx);
            #(0.001 * random_range(100, 15000));
            rst_tx_n = 1'b0;
            #(2.0 + 0.001 * random_range(1, 60000));
            rst_tx_n = 1'b1;
            tx_reset_pulses--;
        end
    end

    task automatic run_tx_bus();
        deadline = 2.0e5;
        start_bench(1'b0);
        tx_reset_pulses = 6;
        wait (tx_reset_pulses == 0);
        repeat (200) @(posedge clk_tx);
        note($sformatf("%0d clk_tx cycles of tx_dout checked", tx_checked));
        run_test_mode();
    endtask

    // With test_mode high tck clocks every root and the resets bypass their
    // synchronizers. The bench's own clocks follow tck, so that its drivers and
    // checkers stay on the edges that the block uses.
    task automatic run_test_mode();
        logic [31:0] crc;
        int          taken;
        rst_adc_n = 1'b0;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        rst_tx_n = 1'b0;
        rng_idle = 1'b0;
        dat_idle = 1'b0;
        @(negedge tck);
        test_mode = 1'b1;
        clocks_follow_tck = 1'b1;
        repeat (4) @(negedge tck);
        rst_adc_n = 1'b1;
        rst_core_n = 1'b1;
        rst_tx_n = 1'b1;
        hresetn = 1'b1;
        hclk_cycles(2);
        expect_register(REG_ID, reset_value(REG_ID), 32'hFFFF_FFFF, "in test mode");
        bus_write(REG_CTRL, CTRL_RX_EN);
        hclk_cycles(40);
        for (int n = 0; n < 48; n++)
            sample_mem[n] = {7'h0, 1'b0, 12'(n * 53 + 7), 12'(n * 29 + 3)};
        offered_count = 0;
        stream_samples(0, 48);
        hclk_cycles(80);
        crc = crc_range(32'hFFFF_FFFF, 0, 48);
        expect_register(REG_CAP_COUNT, 32'd48, 32'hFFFF_FFFF, "48 samples on tck in test mode");
        expect_register(REG_CAP_CRC, crc, 32'hFFFF_FFFF, "48 samples on tck in test mode");
        taken = tx_checked;
        repeat (100) @(posedge clk_tx);
        note($sformatf("test mode: registers, capture and %0d cycles of tx_dout on tck", tx_checked - taken));
    endtask

    // ------------------------------------------------------------------
    // Follow-on runs, each from its own reset of every domain
    // ------------------------------------------------------------------

    task automatic fresh_start(input bit data_mode);
        fabric_quiet = 1'b0;
        adc_follows_core = 1'b0;
        ready_policy = READY_ALWAYS;
        ready_budget = 0;
        payload_exact = 1'b0;
        payload_may_vanish = 1'b0;
        payload_forbidden = 1'b0;
        payload_base = got_words;
        payload_checked = got_words;
        records_exact = 1'b0;
        record_base = got_records;
        record_pointer_reset = 1'b0;
        local_rptr = 8'h0;
        rate_policy = RATE_FREE;
        core_pauses.delete();
        core_rate_low_request = 1'b0;
        core_rate_low_seen = 1'b0;
        core_rate_high_request = 1'b0;
        rate_pause_ns = 0.0;
        slow_edge_time = 0.0;
        mode_data_time = 0.0;
        irq_driven = 1'b0;
        watch_state = 1'b0;
        overrun_reported = 1'b0;
        tx_reset_pulses = 0;
        core_clocks_run = 1'b1;
        quiet_clocks = 1'b0;
        side_quiet = 1'b0;
        offered_count = 0;
        start_bench(data_mode);
    endtask

    // Setup registers without CTRL
    task automatic apply_registers();
        for (int n = 0; n < setup_count; n++)
            if (setup_mem[n][47:32] < REF_TABLE_BASE && setup_mem[n][47:32] != REG_CTRL)
                bus_write(setup_mem[n][47:32], setup_mem[n][31:0]);
    endtask

    // Whole case frame
    task automatic whole_frame(input bit data_mode);
        ready_policy = READY_ALWAYS;
        payload_base = got_words;
        payload_checked = got_words;
        payload_exact = 1'b1;
        record_base = got_records;
        records_exact = 1'b1;
        offered_count = 0;
        stream_start(0, sample_count);
        software_loop();
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();
        check_case_status(data_mode, 1'b1, 0);
        records_exact = 1'b0;
        payload_exact = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Rate order at its tightest
    // ------------------------------------------------------------------

    // REC_STATUS is read back to back between the drop and mode_data, to see when the
    // record of the last ranging symbol lands.
    task automatic run_tight_order();
        logic [31:0] pointers;
        int          ranging_records;
        int          written;
        realtime     record_seen;
        bit          seen;
        deadline = $realtime + 1.0e6;
        mode_changes = 1'b1;
        load_case("tight_order");
        fresh_start(1'b0);
        apply_setup();
        wait_ns(1000.0);

        ranging_records = 0;
        for (int k = 0; k < expected_records; k++)
            if (record_mem[4 * k][16] == 1'b0)
                ranging_records = k + 1;
        if (ranging_records == 0 || record_mem[4 * (ranging_records - 1)][17] != 1'b1)
            fail("case tight_order has no switched ranging symbol before its data symbols");

        records_exact = 1'b1;
        payload_exact = 1'b1;
        record_base = got_records;
        payload_base = got_words;
        payload_checked = got_words;
        rate_policy = RATE_TIGHT;
        record_seen = 0.0;
        stream_start(0, sample_count);
        while (!stream_done) begin
            if (core_rate_high_request) begin
                poll_register(REG_STATUS, STATUS_CORE_RATE, STATUS_CORE_RATE, 20000.0, "after mode_data rose",
                              seen);
                core_rate_high_request = 1'b0;
            end else if (slow_edge_time > 0.0 && mode_data_time == 0.0) begin
                bus_read(REG_REC_STATUS, pointers);
                written = got_records - record_base + int'(8'(pointers[7:0] - local_rptr));
                if (record_seen == 0.0 && written >= ranging_records)
                    record_seen = $realtime;
            end else begin
                service_records();
                hclk_cycles(20);
            end
        end
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);
        service_records();

        if (mode_data_time == 0.0)
            fail("mode_data never rose in tight_order");
        else if (record_seen == 0.0)
            note($sformatf("mode_data rose %0.3f us after clk_adc slowed, before REC_STATUS showed the record of the last ranging symbol",
                           (mode_data_time - slow_edge_time) / 1000.0));
        else
            note($sformatf("mode_data rose %0.3f us after clk_adc slowed; REC_STATUS showed the last ranging record %0.3f us after the drop, %0.3f us before mode_data",
                           (mode_data_time - slow_edge_time) / 1000.0, (record_seen - slow_edge_time) / 1000.0,
                           (mode_data_time - record_seen) / 1000.0));
        check_case_status(1'b1, 1'b1, 0);
    endtask

    // ------------------------------------------------------------------
    // Core reset against the payload stream
    // ------------------------------------------------------------------

    task automatic wait_buffered(input int count, input realtime limit_ns, input string context_text);
        logic [31:0] value;
        realtime     start;
        start = $realtime;
        bus_read(REG_PAY_STATUS, value);
        while (int'(value[8:0]) < count && $realtime - start < limit_ns) begin
            hclk_cycles(50);
            bus_read(REG_PAY_STATUS, value);
        end
        if (int'(value[8:0]) < count)
            fail($sformatf("%s: PAY_STATUS shows %0d words buffered after %0.0f ns, expected %0d", context_text,
                           value[8:0], limit_ns, count));
    endtask

    // Core reset, then a read in the first cycle after it
    task automatic pulse_core_reset(input string context_text, input bit expect_cut_flag,
                                    input logic cut_flag);
        logic [31:0] data;
        int          waits;
        logic        error;
        logic        first;
        realtime     width;
        width = 200.0 + random_range(0, 200);
        stream_abort = 1'b1;
        @(negedge hclk);
        rst_core_n = 1'b0;
        note($sformatf("%s: rst_core_n asserted for %0.0f ns", context_text, width));
        #(width);
        @(negedge hclk);
        #(0.001 * random_range(0, 9000));
        rst_core_n = 1'b1;
        port_immediate = 1'b1;
        bus_raw(1'b0, REG_IRQ_STATUS, 3'd2, 32'h0, data, waits, error, first);
        if (error !== 1'b0 || waits != 0)
            fail($sformatf("%s: read in the first hclk cycle after rst_core_n rose took %0d waits, error %b",
                           context_text, waits, error));
        else if (expect_cut_flag && data[3] !== cut_flag)
            fail($sformatf("%s: IRQ_STATUS %08h in the first cycle after rst_core_n rose, PAY_CUT expected %b",
                           context_text, data, cut_flag));
    endtask

    task automatic expect_pay_cut(input string context_text);
        logic [31:0] value;
        hclk_cycles(4);
        bus_read(REG_IRQ_STATUS, value);
        if (value[3] !== 1'b1)
            fail($sformatf("%s: IRQ_STATUS is %08h, PAY_CUT is not set", context_text, value));
        if (irq !== 1'b1)
            fail($sformatf("%s: irq is low with PAY_CUT enabled", context_text));
        bus_write(REG_IRQ_STATUS, IRQ_PAY_CUT);
        hclk_cycles(3);
        if (irq !== 1'b0)
            fail($sformatf("%s: irq stays high after PAY_CUT was cleared", context_text));
        expect_register(REG_IRQ_STATUS, 32'h0, IRQ_PAY_CUT, {context_text, ": PAY_CUT after W1C"});
    endtask

    // Next frame after a core reset
    task automatic frame_after_core_reset(input string context_text);
        bit seen;
        record_pointer_reset = 1'b1;
        poll_register(REG_REC_STATUS, 32'h0000_FFFF, 32'h0, 5000.0, {context_text, ": record ring emptied"}, seen);
        poll_register(REG_PAY_STATUS, 32'h0000_01FF, 32'h0, 5000.0, {context_text, ": payload buffer emptied"},
                      seen);
        poll_register(REG_STATUS, 32'hE, 32'h2, 10000.0, {context_text, ": acquisition restarted"}, seen);
        service_records();
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR | IRQ_PAY_CUT);
        wait_ns(1000.0);
        whole_frame(1'b0);
    endtask

    task automatic run_core_reset_stream();
        int cut;
        bit seen;
        deadline = $realtime + 2.0e6;
        load_case("frame_rng");
        fresh_start(1'b0);
        bus_write(REG_IRQ_ENABLE, IRQ_PAY_CUT);
        apply_setup();
        wait_ns(1000.0);

        // Word 1 on offer, word 2 buffered
        ready_policy = READY_COUNT;
        payload_exact = 1'b1;
        stream_start(0, sample_count);
        wait_buffered(1, 250000.0, "first frame");
        take_words(1);
        wait_buffered(2, 60000.0, "first frame after one word was taken");
        payload_exact = 1'b0;
        @(negedge hclk);
        #1;
        if (pay_valid !== 1'b1 || pay_data !== payload_mem[1] || pay_last !== 1'b0)
            fail($sformatf("before the core reset: pay_valid %b with %08h/%b, expected word 1 %08h on offer",
                           pay_valid, pay_data, pay_last, payload_mem[1]));
        offer_word = payload_mem[1];
        offer_last_seen = 1'b0;
        offer_taken = 1'b0;
        offer_watch = 1'b1;
        payload_may_vanish = 1'b1;
        pulse_core_reset("word on offer", 1'b1, 1'b0);

        // Held past the clear handshake, then taken
        wait_ns(2000.0);
        if (!offer_watch)
            fail("the word on offer did not stay until pay_ready rose");
        cut = got_words;
        take_words(1);
        hclk_cycles(2);
        payload_may_vanish = 1'b0;
        if (!offer_taken || !offer_taken_last || got_payload[cut] !== payload_mem[1])
            fail($sformatf("word on offer through the core reset: taken %b with %08h, pay_last %b; expected %08h with pay_last",
                           offer_taken, got_payload[cut], offer_taken_last, payload_mem[1]));
        else
            note("the word on offer stayed through the core reset and was taken with pay_last");
        expect_pay_cut("word on offer");

        // Words 0 and 1 taken, nothing on offer
        record_pointer_reset = 1'b1;
        poll_register(REG_PAY_STATUS, 32'h0000_01FF, 32'h0, 5000.0, "payload buffer emptied", seen);
        poll_register(REG_STATUS, 32'hE, 32'h2, 10000.0, "acquisition restarted after the core reset", seen);
        service_records();
        ready_policy = READY_ALWAYS;
        payload_base = got_words;
        payload_checked = got_words;
        payload_exact = 1'b1;
        offered_count = 0;
        stream_start(0, sample_count);
        wait_words(payload_base + 2, 250000.0, "second cut frame");
        hclk_cycles(20);
        if (pay_valid !== 1'b0)
            fail($sformatf("pay_valid is high with %08h after words 0 and 1, before word 2", pay_data));
        payload_exact = 1'b0;
        cut = got_words;
        pulse_core_reset("no word on offer", 1'b0, 1'b0);
        for (int n = 0; n < 200 && got_words == cut; n++)
            @(negedge hclk);
        if (got_words == cut) begin
            fail("no closing word came after the core reset cut the frame");
        end else begin
            if (got_payload[cut] !== 32'h0 || got_payload_last[cut] !== 1'b1)
                fail($sformatf("closing word %08h with pay_last %b, expected zero with pay_last", got_payload[cut],
                               got_payload_last[cut]));
            else
                note("the core reset closed the open frame with a word of zero");
            hclk_cycles(100);
            if (got_words != cut + 1)
                fail($sformatf("%0d words came after the closing word", got_words - cut - 1));
        end
        expect_pay_cut("closing word");
        frame_after_core_reset("after the closing word");
    endtask

    // ------------------------------------------------------------------
    // Fabric reset against the record ring and the payload buffer
    // ------------------------------------------------------------------

    // The symbol that completes payload word 0 also starts a record. Its payload word shows
    // on pay_valid about 150 ns after the record write begins (the pointer crossing, the
    // pointer view and the fetch), and the core sees hresetn two of its cycles late. The
    // resets of the trials are spread over 24 ns around that estimate, since the write
    // lasts only four core cycles.
    localparam int      FABRIC_TRIALS = 5;
    localparam realtime RECORD_TO_WORD_NS = 150.0;
    localparam realtime FABRIC_STEP_NS = 6.0;

    task automatic run_fabric_reset_record();
        realtime     word_delay;
        realtime     aim;
        realtime     width;
        logic [31:0] data;
        int          waits;
        logic        error;
        logic        first;
        deadline = $realtime + 3.0e6;
        load_case("frame_rng");
        fresh_start(1'b0);
        apply_setup();
        wait_ns(1000.0);

        // Reference time of word 0
        payload_base = got_words;
        payload_checked = got_words;
        payload_exact = 1'b1;
        offered_count = 0;
        stream_start(0, sample_count);
        wait_words(payload_base + 1, 250000.0, "reference frame");
        word_delay = got_payload_time[payload_base] - stream_start_time;
        stream_abort = 1'b1;
        stream_wait();
        payload_exact = 1'b0;
        note($sformatf("payload word 0 came %0.1f ns after the first sample", word_delay));

        for (int trial = 0; trial < FABRIC_TRIALS; trial++) begin
            bus_write(REG_CTRL, 32'h0);
            wait_ns(1000.0);
            service_records();
            apply_registers();
            bus_write(REG_CTRL, CTRL_CLEAR);
            wait_ns(1000.0);
            bus_write(REG_CTRL, CTRL_RX_EN);
            wait_ns(1000.0);
            payload_forbidden = 1'b0;
            payload_base = got_words;
            offered_count = 0;
            stream_start(0, sample_count);
            wait (stream_position >= 1);
            aim = stream_start_time + word_delay - RECORD_TO_WORD_NS
                + (trial - (FABRIC_TRIALS - 1) / 2.0) * FABRIC_STEP_NS;
            if (aim > $realtime)
                #(aim - $realtime);
            else
                fail($sformatf("trial %0d: the reset was aimed %0.1f ns in the past", trial, $realtime - aim));

            hresetn = 1'b0;
            payload_forbidden = 1'b1;
            stream_abort = 1'b1;
            width = 200.0 + random_range(0, 200);
            #(width);
            @(negedge hclk);
            hresetn = 1'b1;
            port_immediate = 1'b1;
            bus_raw(1'b0, REG_FRAME_CFG, 3'd2, 32'h0, data, waits, error, first);
            if (error !== 1'b0 || waits != 0 || data !== reset_value(REG_FRAME_CFG))
                fail($sformatf("trial %0d: read in the first cycle after hresetn rose: FRAME_CFG %08h, %0d waits, error %b",
                               trial, data, waits, error));
            if (got_words != payload_base)
                fail($sformatf("trial %0d: %0d payload words came before the reset, which was aimed at word 0",
                               trial, got_words - payload_base));

            // Nothing written after the clear
            record_pointer_reset = 1'b1;
            wait_ns(3000.0);
            expect_register(REG_REC_STATUS, 32'h0, 32'h0000_FFFF,
                            $sformatf("trial %0d, 3 us after hresetn at %0.1f ns from the first sample", trial,
                                      aim - stream_start_time));
            expect_register(REG_PAY_STATUS, 32'h0, 32'h0000_01FF, $sformatf("trial %0d after hresetn", trial));
            service_records();
            stream_wait();
        end
        note($sformatf("%0d fabric resets from %0.1f to %0.1f ns before payload word 0 showed", FABRIC_TRIALS,
                       RECORD_TO_WORD_NS + (FABRIC_TRIALS - 1) / 2.0 * FABRIC_STEP_NS,
                       RECORD_TO_WORD_NS - (FABRIC_TRIALS - 1) / 2.0 * FABRIC_STEP_NS));

        // Next frame whole
        payload_forbidden = 1'b0;
        apply_registers();
        bus_write(REG_CTRL, CTRL_CLEAR);
        wait_ns(1000.0);
        bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RECORD | IRQ_ERROR | IRQ_PAY_CUT);
        bus_write(REG_CTRL, CTRL_RX_EN);
        wait_ns(1000.0);
        whole_frame(1'b0);
    endtask

    // ------------------------------------------------------------------
    // Payload buffer filled and passed, with the read pointer at 1 and at 2
    // ------------------------------------------------------------------

    task automatic wait_produced(input int count, input int expect_buffered, input int expect_drops,
                                 input realtime limit_ns, input string context_text);
        logic [31:0] value;
        int          produced;
        realtime     start;
        start = $realtime;
        bus_read(REG_PAY_STATUS, value);
        produced = got_words - payload_base + int'(value[8:0]) + int'(value[31:16]);
        while (produced < count && $realtime - start < limit_ns) begin
            hclk_cycles(100);
            bus_read(REG_PAY_STATUS, value);
            produced = got_words - payload_base + int'(value[8:0]) + int'(value[31:16]);
        end

        // PAY_DROPS comes with the status snapshot, the count through the pointer crossing
        hclk_cycles(50);
        bus_read(REG_PAY_STATUS, value);
        produced = got_words - payload_base + int'(value[8:0]) + int'(value[31:16]);
        if (produced != count || value[8:0] != expect_buffered || value[31:16] != expect_drops)
            fail($sformatf("%s: %0d words produced, %0d buffered, PAY_DROPS %0d; expected %0d, %0d and %0d",
                           context_text, produced, value[8:0], value[31:16], count, expect_buffered,
                           expect_drops));
        else
            note($sformatf("%s: %0d words produced, %0d buffered, PAY_DROPS %0d", context_text, produced,
                           value[8:0], value[31:16]));
    endtask

    task automatic run_payload_fill();
        int          taken;
        int          index;
        int          wrong;
        deadline = $realtime + 4.5e6;
        load_case("payload_fill");
        fresh_start(1'b0);
        apply_setup();
        wait_ns(1000.0);

        // The data-rate samples come at 64 MHz with clk_core at 130 MHz. That keeps the
        // 2.03 core cycles a sample of data mode and halves the time to fill the buffer.
        // clk_tx, tck and clk_core_dat stand still until the buffer is full, to save
        // simulation time. The ranging mode leaves clk_core_dat unused. hclk stands still as well
        // until word 248 is on its way.
        ready_policy = READY_COUNT;
        quiet_clocks = 1'b1;
        stream_start(0, sample_count);
        stream_quietly(word_sample(248));
        wait_produced(256, 256, 0, 3.6e6, "buffer full");
        quiet_clocks = 1'b0;
        wait_produced(257, 256, 1, 20000.0, "word 256 into the full buffer");
        take_words(1);
        wait_produced(258, 256, 1, 20000.0, "word 257 with one word taken");
        take_words(1);
        wait_produced(259, 256, 1, 20000.0, "word 258 with two words taken");
        wait_produced(260, 256, 2, 20000.0, "word 259 into the full buffer");
        ready_policy = READY_ALWAYS;
        stream_wait();
        wait_ns(4.0 * SYMBOL_NS);

        // Words kept, in order
        taken = got_words - payload_base;
        if (taken != expected_words - 2)
            fail($sformatf("%0d payload words taken, expected %0d of %0d with two dropped", taken,
                           expected_words - 2, expected_words));
        index = payload_base;
        wrong = 0;
        for (int k = 0; k < expected_words && index < got_words; k++) begin
            if (k == 256 || k == 259)
                continue;
            if (got_payload[index] !== payload_mem[k]
                    || got_payload_last[index] != (k % payload_words == payload_words - 1)) begin
                fail($sformatf("payload word %0d taken as %08h/%b, expected word %0d %08h/%b", index - payload_base,
                               got_payload[index], got_payload_last[index], k, payload_mem[k],
                               k % payload_words == payload_words - 1));
                wrong++;
            end
            index++;
        end
        expect_register(REG_PAY_STATUS, 32'h0002_0000, 32'hFFFF_01FF, "after the buffer drained");
        expect_register(REG_STATUS, 32'h0, STATUS_OVERRUN, "after the payload fill");
        expect_register(REG_FIFO_OVERFLOWS, 32'h0, 32'hFFFF, "after the payload fill");
        expect_register(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_ERROR, IRQ_FRAME_DONE | IRQ_ERROR,
                        "after the payload fill");
        if (wrong == 0 && taken == expected_words - 2)
            note($sformatf("%0d of %0d payload words taken in order, words 256 and 259 dropped", taken,
                           expected_words));
        check_open_frame();
        run_payload_last();
    endtask

    // First sample of the symbol that completes payload word count, from the case's records
    function automatic int word_sample(input int count);
        int symbols;
        symbols = 0;
        for (int k = 0; k < expected_records; k++) begin
            if (record_mem[4 * k][19])
                symbols++;
            if (symbols == 4 * count)
                return sample_at_position(record_mem[4 * k + 1]);
        end
        return sample_count;
    endfunction

    // The stream runs on with hclk stopped and clk_adc on the edges of clk_core until sample stop
    task automatic stream_quietly(input int stop);
        fabric_quiet = 1'b1;
        adc_follows_core = 1'b1;
        wait (stream_position >= stop || stream_done);
        fabric_quiet = 1'b0;
        adc_follows_core = 1'b0;
        @(negedge hclk);
    endtask

    // ------------------------------------------------------------------
    // Frames whose last word meets a full payload buffer
    // ------------------------------------------------------------------

    // The plan of case payload_last: before each segment RX_EN is cleared, an event applied and
    // some words taken, and the stream that results is given word by word with its flags.
    localparam int EVENT_MODE   = 1;
    localparam int EVENT_ADC    = 2;
    localparam int EVENT_CORE   = 3;
    localparam int EVENT_FABRIC = 4;
    localparam int EVENT_DRAIN  = 5;
    localparam int LAST_STEPS   = 16;

    logic [31:0] last_segments [0:4*LAST_STEPS-1];
    logic [31:0] last_plan     [0:5*LAST_STEPS-1];
    logic [33:0] last_stream   [0:PAYLOAD_DEPTH-1];
    int          last_base = 0;

    task automatic load_last_plan();
        int first;
        int frame;
        $readmemh({case_root, "/payload_last/segments.hex"}, last_segments, 0, 4 * int'(count_mem[4]) - 1);
        $readmemh({case_root, "/payload_last/plan.hex"}, last_plan, 0, 5 * int'(count_mem[5]) - 1);
        $readmemh({case_root, "/payload_last/stream.hex"}, last_stream, 0, int'(count_mem[6]) - 1);

        // Frames of each segment's own length
        first = 0;
        frame = 0;
        for (int segment = 0; segment < int'(count_mem[4]); segment++) begin
            int words;
            words = int'(last_segments[4 * segment + 2][15:8]);
            for (int k = 0; k < int'(last_segments[4 * segment + 3]); k++) begin
                frame_of[first + k] = frame + k / words;
                frame_last[first + k] = k % words == words - 1;
            end
            first += int'(last_segments[4 * segment + 3]);
            frame += int'(last_segments[4 * segment + 3]) / words;
        end
    endtask

    // Words taken one by one, each against the expected stream; PAY_CUT must rise with exactly the
    // words that carry the cut flag
    task automatic take_expected(input int count, input string context_text);
        logic [31:0] value;
        for (int n = 0; n < count; n++) begin
            int index;
            index = got_words - last_base;
            take_words(1);
            bus_read(REG_IRQ_STATUS, value);
            if (got_payload[got_words - 1] !== last_stream[index][31:0]
                    || got_payload_last[got_words - 1] !== last_stream[index][32])
                fail($sformatf("%s: stream word %0d is %08h/%b, expected %08h/%b", context_text, index,
                               got_payload[got_words - 1], got_payload_last[got_words - 1],
                               last_stream[index][31:0], last_stream[index][32]));
            if (value[3] !== last_stream[index][33])
                fail($sformatf("%s: IRQ_STATUS.PAY_CUT is %b after stream word %0d (%08h/%b), expected %b",
                               context_text, value[3], index, got_payload[got_words - 1],
                               got_payload_last[got_words - 1], last_stream[index][33]));
            if (value[3])
                bus_write(REG_IRQ_STATUS, IRQ_PAY_CUT);
        end
    endtask

    task automatic take_buffered(input string context_text);
        logic [31:0] value;
        bus_read(REG_PAY_STATUS, value);
        take_expected(int'(value[8:0]), context_text);
    endtask

    // The core believes the buffer full, with the closing word waiting, while the stream is drained
    task automatic drain_and_reset_core();
        bit seen;
        @(negedge clk_core_rng);
        core_clocks_run = 1'b0;
        take_buffered("drained with clk_core stopped");
        rst_core_n = 1'b0;
        #(100.0 + random_range(0, 100));
        core_clocks_run = 1'b1;
        #(200.0 + random_range(0, 100));
        rst_core_n = 1'b1;
        poll_register(REG_PAY_STATUS, 32'h0000_01FF, 32'h0, 5000.0, "payload buffer emptied by rst_core_n", seen);
        hclk_cycles(100);
        if (pay_valid !== 1'b1 || pay_data !== 32'h0 || pay_last !== 1'b1)
            fail($sformatf("after rst_core_n with the closing word waiting: pay_valid %b with %08h/%b, expected the stream's closing word of zero with pay_last",
                           pay_valid, pay_data, pay_last));
    endtask

    task automatic pulse_fabric_reset();
        @(negedge hclk);
        hresetn = 1'b0;
        payload_forbidden = 1'b1;
        #(200.0 + random_range(0, 200));
        @(negedge hclk);
        hresetn = 1'b1;
        hclk_cycles(40);
        expect_register(REG_PAY_STATUS, 32'h0, 32'h0000_01FF, "hresetn with the closing word waiting");
        apply_registers();
    endtask

    task automatic change_mode();
        bit seen;
        quiet_clocks = 1'b0;
        dat_idle = 1'b0;
        hclk_cycles(4);
        mode_data = 1'b1;
        poll_register(REG_STATUS, STATUS_CORE_RATE, STATUS_CORE_RATE, 5000.0, "mode_data with the closing word waiting",
                      seen);
        mode_data = 1'b0;
        poll_register(REG_STATUS, STATUS_CORE_RATE, 32'h0, 5000.0, "mode_data back with the closing word waiting",
                      seen);
        dat_idle = 1'b1;
        quiet_clocks = 1'b1;
    endtask

    task automatic run_payload_last();
        logic [31:0] value;
        string       context_text;
        deadline = $realtime + 9.0e6;
        load_case("payload_last");
        load_last_plan();
        fresh_start(1'b0);
        apply_setup();
        ready_policy = READY_COUNT;
        quiet_clocks = 1'b1;
        last_base = got_words;
        for (int step = 0; step < int'(count_mem[5]); step++) begin
            int event_code;
            int segment;
            event_code = int'(last_plan[5 * step]);
            segment = int'(last_plan[5 * step + 2]);
            context_text = $sformatf("payload_last step %0d", step);
            bus_write(REG_CTRL, 32'h0);
            wait_ns(1000.0);
            case (event_code)
                EVENT_MODE:   change_mode();
                EVENT_ADC:    begin pulse_reset(DOMAIN_ADC); wait_ns(2000.0); end
                EVENT_CORE:   drain_and_reset_core();
                EVENT_FABRIC: pulse_fabric_reset();
                EVENT_DRAIN:  take_buffered(context_text);
                default: ;
            endcase
            take_expected(int'(last_plan[5 * step + 1]), context_text);
            if (segment < int'(count_mem[4])) begin
                int first;
                first = int'(last_segments[4 * segment]);
                bus_write(REG_FRAME_CFG, last_segments[4 * segment + 2]);
                bus_write(REG_CTRL, CTRL_RX_EN);
                wait_ns(1000.0);
                payload_forbidden = 1'b0;
                stream_start(first, first + int'(last_segments[4 * segment + 1]));
                stream_quietly(first + int'(last_segments[4 * segment + 1]));
                stream_wait();
                wait_ns(4000.0);
            end
            hclk_cycles(50);
            bus_read(REG_PAY_STATUS, value);
            if (value[31:16] != last_plan[5 * step + 3][15:0] || got_words - last_base != int'(last_plan[5 * step + 4]))
                fail($sformatf("%s: PAY_DROPS %0d with %0d words taken, expected %0d and %0d", context_text,
                               value[31:16], got_words - last_base, last_plan[5 * step + 3],
                               last_plan[5 * step + 4]));
        end
        quiet_clocks = 1'b0;
        if (got_words - last_base != int'(count_mem[6]))
            fail($sformatf("payload_last: %0d stream words taken, the case has %0d", got_words - last_base,
                           count_mem[6]));
        else
            note($sformatf("payload_last: %0d stream words taken, PAY_DROPS %0d",
                           got_words - last_base, value[31:16]));
    endtask

    // ------------------------------------------------------------------
    // Configuration writes while frames stream
    // ------------------------------------------------------------------

    // The stream stops at the sample of each write in writes.hex, and the write follows once
    // RX_STATE shows the state given with it. Each frame keeps the FRAME_CFG of its own
    // acquisition, so frames.hex gives every frame its own length.
    localparam int WRITE_DEPTH = 8;

    logic [31:0] write_mem [0:4*WRITE_DEPTH-1];
    logic [31:0] frame_mem [0:2*WRITE_DEPTH-1];
    int          write_count = 0;
    int          frame_count = 0;

    task automatic load_writes(input string name);
        string folder;
        int    first;
        folder = {case_root, "/", name};
        write_count = int'(count_mem[4]);
        frame_count = int'(count_mem[5]);
        if (write_count < 1 || write_count > WRITE_DEPTH || frame_count < 1 || frame_count > WRITE_DEPTH) begin
            fail($sformatf("case %s: counts.hex gives %0d writes and %0d frames", name, write_count, frame_count));
            finish_run();
        end
        if (!file_exists({folder, "/writes.hex"}) || !file_exists({folder, "/frames.hex"})) begin
            fail($sformatf("case %s has no writes.hex or frames.hex", name));
            finish_run();
        end
        $readmemh({folder, "/writes.hex"}, write_mem, 0, 4 * write_count - 1);
        $readmemh({folder, "/frames.hex"}, frame_mem, 0, 2 * frame_count - 1);

        first = 0;
        for (int frame = 0; frame < frame_count; frame++) begin
            for (int k = 0; k < int'(frame_mem[2 * frame]) && first + k < PAYLOAD_DEPTH; k++) begin
                frame_of[first + k] = frame;
                frame_last[first + k] = k == int'(frame_mem[2 * frame]) - 1;
            end
            first += int'(frame_mem[2 * frame]);
        end
        if (first != expected_words)
            fail($sformatf("case %s: frames.hex holds %0d payload words, the case %0d", name, first, expected_words));
        for (int n = 1; n < write_count; n++)
            if (write_mem[4 * n] <= write_mem[4 * (n - 1)])
                fail($sformatf("case %s: write %0d does not come after write %0d", name, n, n - 1));
        if (write_mem[4 * (write_count - 1)] >= sample_count)
            fail($sformatf("case %s: the last write comes after the last sample", name));
    endtask

    // A frame whose last symbol came after sample first and by sample stop
    function automatic bit frame_done_within(input int first, input int stop);
        for (int frame = 0; frame < frame_count; frame++)
            if (int'(frame_mem[2 * frame + 1]) > first && int'(frame_mem[2 * frame + 1]) <= stop)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic stream_with_writes(input string name, input bit data_mode, input bit table_loaded);
        logic [31:0] value;
        logic [15:0] address;
        int          first;
        int          stop;
        int          state;
        int          wrong;
        bit          seen;
        string       context_text;
        load_case(name);
        load_writes(name);
        mode_changes = 1'b0;

        // The data clock runs through the reset, so that the clock mux can leave the ranging clock
        if (data_mode)
            dat_idle = 1'b0;
        fresh_start(data_mode);
        side_quiet = 1'b1;

        // The reference table keeps its taps through the resets, and every case has the same taps
        if (table_loaded) begin
            apply_registers();
            bus_write(REG_CTRL, setup_mem[setup_count - 1][31:0]);
        end else begin
            apply_setup();
        end
        wait_ns(1000.0);

        records_exact = 1'b1;
        record_base = got_records;
        payload_base = got_words;
        payload_checked = got_words;
        first = 0;
        for (int n = 0; n <= write_count; n++) begin
            stop = n < write_count ? int'(write_mem[4 * n]) : sample_count;
            stream_start(first, stop);
            stream_quietly(stop);
            stream_wait();

            // Pause: the state, FRAME_DONE since the last pause, then the write
            if (n < write_count) begin
                state = int'(write_mem[4 * n + 1]);
                context_text = $sformatf("%s, stream stopped after %0d samples", name, stop);
                poll_register(REG_STATUS, 32'hE, 32'(state) << 1, 20000.0, context_text, seen);
            end else begin
                context_text = $sformatf("%s, after the last sample", name);
                wait_ns(4.0 * SYMBOL_NS);
            end
            service_records();
            expect_register(REG_IRQ_STATUS, frame_done_within(first, stop) ? IRQ_FRAME_DONE : 32'h0,
                            IRQ_FRAME_DONE, context_text);
            if (n == write_count)
                break;
            bus_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
            address = write_mem[4 * n + 2][15:0];
            bus_write(address, write_mem[4 * n + 3]);
            expect_register(address, write_mem[4 * n + 3], readable_mask(address), context_text);
            note($sformatf("%s: %s written to %08h with RX_STATE at %0d", context_text, register_name(address),
                           write_mem[4 * n + 3], state));
            wait_ns(1000.0);
            first = stop;
        end

        // Payload words with pay_last where their own frame ends
        wrong = 0;
        for (int k = 0; k < expected_words && payload_base + k < got_words; k++) begin
            if (got_payload[payload_base + k] !== payload_mem[k]
                    || got_payload_last[payload_base + k] !== frame_last[k]) begin
                fail($sformatf("%s: payload word %0d is %08h/%b, expected %08h/%b", name, k,
                               got_payload[payload_base + k], got_payload_last[payload_base + k], payload_mem[k],
                               frame_last[k]));
                wrong++;
            end
        end
        if (wrong == 0 && got_words - payload_base == expected_words)
            note($sformatf("%s: %0d payload words in %0d frames as the case gives", name, expected_words,
                           frame_count));
        check_case_status(data_mode, 1'b1, 0);
        records_exact = 1'b0;
        side_quiet = 1'b0;
    endtask

    // The two-frame cases, then the cases with a single write during acquisition.
    // +write_cases= names one pair to stream it alone.
    task automatic run_config_write();
        string pair;
        bit    loaded;
        pair = "";
        void'($value$plusargs("write_cases=%s", pair));
        if (pair != "" && pair != "config_write" && pair != "config_acquire") begin
            configured = 1'b1;
            fail($sformatf("no configuration write cases named '%s'", pair));
            finish_run();
            return;
        end

        loaded = 1'b0;
        if (pair != "config_acquire") begin
            deadline = $realtime + 1.5e6;
            stream_with_writes("config_write_rng", 1'b0, loaded);
            stream_with_writes("config_write_data", 1'b1, 1'b1);
            loaded = 1'b1;
        end
        if (pair != "config_write") begin
            deadline = $realtime + 0.8e6;
            stream_with_writes("config_acquire_rng", 1'b0, loaded);
            stream_with_writes("config_acquire_data", 1'b1, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------

    // Each run is a process of its own, which keeps the compiled bench small
    localparam int RUN_NONE          = 0;
    localparam int RUN_WORKLOAD      = 1;
    localparam int RUN_FRAME         = 2;
    localparam int RUN_WRONG_ORDER   = 3;
    localparam int RUN_RESET         = 4;
    localparam int RUN_BACKPRESSURE  = 5;
    localparam int RUN_FIFO_OVERFLOW = 6;
    localparam int RUN_AHB           = 7;
    localparam int RUN_TX_BUS        = 8;
    localparam int RUN_TIGHT_ORDER   = 9;
    localparam int RUN_CORE_STREAM   = 10;
    localparam int RUN_FABRIC_RECORD = 11;
    localparam int RUN_PAYLOAD_FILL  = 12;
    localparam int RUN_CONFIG_WRITE  = 13;

    int    selected_run = RUN_NONE;
    bit    run_finished = 1'b0;
    bit    frame_window = 1'b0;
    string frame_case = "";
    bit    frame_data_mode = 1'b0;
    int    frame_policy = RATE_FREE;
    int    reset_domain = DOMAIN_ADC;

    task automatic select_frame(input string name, input bit data_mode, input int policy);
        frame_case = name;
        frame_data_mode = data_mode;
        frame_policy = policy;
        selected_run = RUN_FRAME;
    endtask

    task automatic select_reset(input int domain);
        reset_domain = domain;
        selected_run = RUN_RESET;
    endtask

    initial begin
        wait (selected_run == RUN_WORKLOAD);
        run_workload();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_FRAME);
        deadline = 3.0e6;
        run_frame(frame_case, frame_data_mode, frame_policy);
        if (frame_window)
            report_window();
        if (frame_case == "rate_switch")
            run_next_frame("ping_switch", RATE_ORDER);
        else
            sweep_peak(frame_data_mode);
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_WRONG_ORDER);
        run_wrong_order();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_RESET);
        run_reset(reset_domain);
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_BACKPRESSURE);
        run_backpressure();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_FIFO_OVERFLOW);
        run_fifo_overflow();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_AHB);
        run_ahb();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_TX_BUS);
        run_tx_bus();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_TIGHT_ORDER);
        run_tight_order();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_CORE_STREAM);
        run_core_reset_stream();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_FABRIC_RECORD);
        run_fabric_reset_record();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_PAYLOAD_FILL);
        run_payload_fill();
        run_finished = 1'b1;
    end

    initial begin
        wait (selected_run == RUN_CONFIG_WRITE);
        run_config_write();
        run_finished = 1'b1;
    end

    // Runs that start from their own reset, so that they can also follow another with +then=
    function automatic int follow_on_run(input string name);
        case (name)
            "tight_order":         return RUN_TIGHT_ORDER;
            "core_reset_stream":   return RUN_CORE_STREAM;
            "fabric_reset_record": return RUN_FABRIC_RECORD;
            "payload_fill":        return RUN_PAYLOAD_FILL;
            "config_write":        return RUN_CONFIG_WRITE;
            default:               return RUN_NONE;
        endcase
    endfunction

    initial begin
        string period_text;
        real   period;
        string then_name;

        rst_adc_n = 1'b0;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        rst_tx_n = 1'b0;
        adc_valid = 1'b0;
        adc_rate = 1'b0;
        adc_i = 12'h0;
        adc_q = 12'h0;
        mode_data = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        hready_hold = 1'b0;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        then_name = "";
        void'($value$plusargs("then=%s", then_name));
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        if ($value$plusargs("period_ns=%s", period_text)) begin
            period = period_text.atoreal();
            if (period > 0.99 * 2.0 * CORE_RNG_HALF && period < 1.01 * 2.0 * CORE_RNG_HALF)
                core_rng_half = period / 2.0;
            else
                note($sformatf("period_ns=%s is not the clk_core_rng period; the stated periods stay", period_text));
        end
        note($sformatf("run %s, seed %0d", test_name, seed));

        case (test_name)
            "workload":      selected_run = RUN_WORKLOAD;
            "data_mode": begin
                select_frame("frame_data", 1'b1, RATE_FREE);
                frame_window = 1'b1;
            end
            "late_offset":   select_frame("late_offset", 1'b0, RATE_FREE);
            "rate_switch":   select_frame("rate_switch", 1'b0, RATE_ORDER);
            "wrong_order":   selected_run = RUN_WRONG_ORDER;
            "reset_adc":     select_reset(DOMAIN_ADC);
            "reset_core":    select_reset(DOMAIN_CORE);
            "reset_hclk":    select_reset(DOMAIN_HCLK);
            "backpressure":  selected_run = RUN_BACKPRESSURE;
            "fifo_overflow": selected_run = RUN_FIFO_OVERFLOW;
            "ahb":           selected_run = RUN_AHB;
            "tx_bus":        selected_run = RUN_TX_BUS;
            default: begin
                selected_run = follow_on_run(test_name);
                if (selected_run == RUN_NONE) begin
                    configured = 1'b1;
                    fail($sformatf("no run named '%s'", test_name));
                    finish_run();
                end
            end
        endcase
        if (then_name != "" && follow_on_run(then_name) == RUN_NONE) begin
            configured = 1'b1;
            fail($sformatf("'%s' cannot follow another run", then_name));
            finish_run();
        end
        wait (run_finished);
        if (then_name != "") begin
            check_open_frame();
            hclk_cycles(4);
            note($sformatf("run %s follows", then_name));
            run_finished = 1'b0;
            selected_run = follow_on_run(then_name);
            wait (run_finished);
        end
        hclk_cycles(4);
        finish_run();
    end

endmodule
