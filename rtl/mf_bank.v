// Matched-filter bank with its NUM_LANES multiply-accumulate lanes, their group
// clock gates and the sequencer that runs them. Each symbol takes four slots of
// two passes, and in pass p the west half (lanes 0 to NH-1) correlates against
// reference 2p and the east half against reference 2p+1, with lane h of a half
// on hypothesis h. The next pass is launched NH cycles before the current one
// ends, while its first samples fill the preload registers, so passes of K taps
// (80 ranging, 40 data) run back to back. Each lane keeps its sums in a result
// register for the following pass, during which a select reads them out one a
// cycle, west half first.
module mf_bank #(
    parameter NUM_LANES = 32
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              flush,
    input              cap_clear,

    input              sym_valid,
    input              sym_buf,
    input              sym_mode,
    input              sym_switched,
    input              sym_aligned,
    input      [7:0]   sym_index,
    input      [31:0]  sym_start,
    output reg         rel_valid,
    output reg         rel_buf,
    output reg [1:0]   rel_slot,

    output             sym_start_pulse,
    output reg [7:0]   start_index,
    output reg         start_mode,
    input      [6:0]   next_window,
    input      [3:0]   next_tag,

    output             run_start,
    output             run_buf,
    output             run_mode,
    output     [9:0]   run_base,
    output             preload_start,
    output             preload_buf,
    output     [9:0]   preload_base,
    input      [23:0]  chain_sample,
    input      [23:0]  preload_sample,

    output             tap_valid,
    output             tap_first,
    output             tap_pass,
    output             tap_mode,
    input      [11:0]  coef_even,
    input      [11:0]  coef_odd,
    input              rw_valid,
    input              rw_ack,

    output reg         res_valid,
    output reg         res_last,
    output reg [1:0]   res_slot,
    output reg [1:0]   res_ref,
    output reg [4:0]   res_hyp,
    output reg [25:0]  res_re,
    output reg [25:0]  res_im,
    output             res_mode,
    output             res_switched,
    output             res_aligned,
    output     [7:0]   res_index,
    output     [31:0]  res_start,
    output     [6:0]   res_window,
    output     [3:0]   res_tag,

    output     [15:0]  slot_cycles_max
);

    localparam NH = NUM_LANES / 2;
    localparam NUM_GROUPS = NUM_LANES / 4;

    // Result roles of the symbol tag, as acquisition gives them
    localparam [1:0] ROLE_IGNORE = 2'd0;
    localparam [1:0] ROLE_TRACK = 2'd3;

    // Lane counts in the widths of their counters
    localparam [4:0] LEAD_LAST = NUM_LANES[5:1] - 5'd1;
    localparam [6:0] HALF_TAPS = NUM_LANES[7:1];
    localparam [9:0] HALF_SAMPLES = NUM_LANES[10:1];
    localparam [5:0] HALF_RESULTS = NUM_LANES[6:1];
    localparam [5:0] LAST_RESULT = NUM_LANES[5:0] - 6'd1;

    // Symbols handed over, one per buffer
    reg  [1:0]  queued;
    reg  [1:0]  running;
    reg         older;
    reg  [15:0] info_index;
    reg  [1:0]  info_mode;
    reg  [1:0]  info_switched;
    reg  [1:0]  info_aligned;
    reg  [63:0] info_start;
    reg  [13:0] info_window;
    reg  [7:0]  info_tag;

    // A buffer that is still queued or running is not taken again
    wire enqueue = sym_valid && !flush && !queued[sym_buf] && !running[sym_buf];
    wire head = (queued[0] && queued[1]) ? older : queued[1];

    // Symbol start
    reg  start_q;
    reg  start_buffer;
    reg  next_valid;
    wire start_now = (queued != 2'b00) && !next_valid && !start_q && !flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            start_buffer <= 1'b0;
            start_index <= 8'd0;
            start_mode <= 1'b0;
        end else begin
            start_q <= start_now;
            if (start_now) begin
                start_buffer <= head;
                start_index <= info_index[8*head +: 8];
                start_mode <= info_mode[head];
            end
        end
    end

    assign sym_start_pulse = start_q && !flush;

    // Pass descriptors
    reg       next_buf;
    reg [1:0] next_slot;
    reg       next_pass;
    reg       next_mode;
    reg [9:0] next_base;

    reg       lead_active;
    reg [4:0] lead_count;
    reg       lead_buf;
    reg [1:0] lead_slot;
    reg       lead_pass;
    reg       lead_mode;
    reg [9:0] lead_base;

    reg       pass_active;
    reg [6:0] tap_count;
    reg       cur_buf;
    reg [1:0] cur_slot;
    reg       cur_pass;
    reg       cur_mode;
    reg [9:0] cur_base;

    reg       done_buf;
    reg [1:0] done_slot;
    reg       done_pass;

    wire [6:0] last_tap = cur_mode ? 7'd39 : 7'd79;
    wire       last_tap_now = pass_active && tap_count == last_tap;
    wire       lead_end = lead_active && lead_count == LEAD_LAST;
    wire       next_last = next_slot == 2'd3 && next_pass;
    wire [9:0] slot_length = next_mode ? 10'd48 : 10'd96;

    // Launch of the next pass
    // Launching at tap K-NH-1 makes the passes back to back. In the same buffer the preload
    // reads must fall on the other SRAM of the pair from the chain reads still running, so the
    // distance from that tap must have the parity of the two window bases (even for every
    // window that acquisition gives). A waiting reference write moves the launch by two or
    // three cycles, which leaves the table that many cycles without a tap read.
    wire [6:0] launch_tap = cur_mode ? 7'd39 - HALF_TAPS : 7'd79 - HALF_TAPS;
    wire [6:0] launch_offset = tap_count - launch_tap;
    wire       same_buffer = next_buf == cur_buf;
    wire       parity_ok = !same_buffer || launch_offset[0] == (cur_base[0] ^ next_base[0]);
    wire       write_waiting = rw_valid && !rw_ack;
    wire       launch_in_pass = tap_count >= launch_tap && parity_ok
                                && !(write_waiting && launch_offset[6:1] == 6'd0);
    wire       launch = next_valid && !lead_active && (!pass_active || launch_in_pass) && !flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_buf <= 1'b0;
            next_slot <= 2'd0;
            next_pass <= 1'b0;
            next_mode <= 1'b0;
            next_base <= 10'd0;
        end else if (flush) begin
            next_valid <= 1'b0;
        end else if (start_q) begin
            next_valid <= 1'b1;
            next_buf <= start_buffer;
            next_slot <= 2'd0;
            next_pass <= 1'b0;
            next_mode <= info_mode[start_buffer];
            next_base <= {3'b000, next_window};
        end else if (launch) begin
            if (next_last) begin
                next_valid <= 1'b0;
            end else if (!next_pass) begin
                next_pass <= 1'b1;
            end else begin
                next_pass <= 1'b0;
                next_slot <= next_slot + 2'd1;
                next_base <= next_base + slot_length;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_active <= 1'b0;
            lead_count <= 5'd0;
            lead_buf <= 1'b0;
            lead_slot <= 2'd0;
            lead_pass <= 1'b0;
            lead_mode <= 1'b0;
            lead_base <= 10'd0;
        end else if (flush) begin
            lead_active <= 1'b0;
        end else if (launch) begin
            lead_active <= 1'b1;
            lead_count <= 5'd0;
            lead_buf <= next_buf;
            lead_slot <= next_slot;
            lead_pass <= next_pass;
            lead_mode <= next_mode;
            lead_base <= next_base;
        end else if (lead_active) begin
            if (lead_end) begin
                lead_active <= 1'b0;
            end else begin
                lead_count <= lead_count + 5'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            tap_count <= 7'd0;
            cur_buf <= 1'b0;
            cur_slot <= 2'd0;
            cur_pass <= 1'b0;
            cur_mode <= 1'b0;
            cur_base <= 10'd0;
        end else if (flush) begin
            pass_active <= 1'b0;
        end else if (lead_end) begin
            pass_active <= 1'b1;
            tap_count <= 7'd0;
            cur_buf <= lead_buf;
            cur_slot <= lead_slot;
            cur_pass <= lead_pass;
            cur_mode <= lead_mode;
            cur_base <= lead_base;
        end else if (pass_active) begin
            if (last_tap_now) begin
                pass_active <= 1'b0;
            end else begin
                tap_count <= tap_count + 7'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_buf <= 1'b0;
            done_slot <= 2'd0;
            done_pass <= 1'b0;
        end else if (last_tap_now) begin
            done_buf <= cur_buf;
            done_slot <= cur_slot;
            done_pass <= cur_pass;
        end
    end

    // Feed strobes
    // A tap request leads the west lanes by five cycles. The chain stream starts with tap 1
    // and the preload stream with the lead.
    assign tap_valid = pass_active;
    assign tap_first = tap_count == 7'd0;
    assign tap_pass = cur_pass;
    assign tap_mode = cur_mode;

    assign run_start = pass_active && tap_count == 7'd1;
    assign run_buf = cur_buf;
    assign run_mode = cur_mode;
    assign run_base = cur_base + HALF_SAMPLES;

    assign preload_start = lead_active && lead_count == 5'd0;
    assign preload_buf = lead_buf;
    assign preload_base = lead_base;

    // Pass end, five cycles after the last tap request
    reg [4:0] last_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_delay <= 5'd0;
        end else if (flush) begin
            last_delay <= 5'd0;
        end else begin
            last_delay <= {last_delay[3:0], last_tap_now};
        end
    end

    wire pass_end = last_delay[4];

    // Slot release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            rel_buf <= 1'b0;
            rel_slot <= 2'd0;
        end else begin
            rel_valid <= pass_end && done_pass && !flush;
            if (pass_end) begin
                rel_buf <= done_buf;
                rel_slot <= done_slot;
            end
        end
    end

    // Result sequencer, one result per cycle, west half first
    reg       out_active;
    reg [5:0] out_count;
    reg       out_buf;
    reg [1:0] out_slot;
    reg       out_pass;
    reg       out_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            out_count <= 6'd0;
            out_buf <= 1'b0;
            out_slot <= 2'd0;
            out_pass <= 1'b0;
            out_last <= 1'b0;
        end else if (flush) begin
            out_active <= 1'b0;
        end else if (pass_end) begin
            out_active <= 1'b1;
            out_count <= 6'd0;
            out_buf <= done_buf;
            out_slot <= done_slot;
            out_pass <= done_pass;
            out_last <= done_slot == 2'd3 && done_pass;
        end else if (out_active) begin
            if (out_count == LAST_RESULT) begin
                out_active <= 1'b0;
            end else begin
                out_count <= out_count + 6'd1;
            end
        end
    end

    // Lane controls
    // The west groups register these one cycle later, the east groups two, behind the
    // corridor register. A lane group has three gated clocks. The preload samples arrive
    // four cycles behind the lead, bottom lane first, and the preload clock of a group runs
    // for the four of its own lanes. The lane clock runs from the load to the last
    // accumulation, and the result clock in the one cycle of the result load.
    wire lead_arriving = lead_active && lead_count >= 5'd2;
    wire preloads_arriving = lead_arriving || (pass_active && tap_count < 7'd2);
    wire [4:0] preload_lane = lead_arriving ? lead_count - 5'd2 : LEAD_LAST - 5'd1 + {4'd0, tap_count[0]};
    wire taps_running = (pass_active && tap_count >= 7'd2) || last_delay[3:0] != 4'd0;

    reg ctl_load;
    reg ctl_first;
    reg ctl_result_load;
    reg ctl_preload_clock;
    reg [2:0] ctl_preload_group;
    reg ctl_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_load <= 1'b0;
            ctl_first <= 1'b0;
            ctl_result_load <= 1'b0;
            ctl_preload_clock <= 1'b0;
            ctl_preload_group <= 3'd0;
            ctl_clock <= 1'b0;
        end else if (flush) begin
            ctl_load <= 1'b0;
            ctl_first <= 1'b0;
            ctl_result_load <= 1'b0;
            ctl_preload_clock <= 1'b0;
            ctl_preload_group <= 3'd0;
            ctl_clock <= 1'b0;
        end else begin
            ctl_load <= pass_active && tap_count == 7'd2;
            ctl_first <= pass_active && tap_count == 7'd4;
            ctl_result_load <= pass_end;
            ctl_preload_clock <= preloads_arriving;
            ctl_preload_group <= preload_lane[4:2];
            ctl_clock <= taps_running;
        end
    end

    // Corridor crossing
    reg        cross_load;
    reg        cross_first;
    reg        cross_result_load;
    reg        cross_preload_clock;
    reg [2:0]  cross_preload_group;
    reg        cross_clock;
    reg [11:0] cross_coef;
    reg [23:0] cross_sample;
    reg [23:0] cross_preload;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_load <= 1'b0;
            cross_first <= 1'b0;
            cross_result_load <= 1'b0;
            cross_preload_clock <= 1'b0;
            cross_preload_group <= 3'd0;
            cross_clock <= 1'b0;
        end else begin
            cross_load <= ctl_load;
            cross_first <= ctl_first;
            cross_result_load <= ctl_result_load;
            cross_preload_clock <= ctl_preload_clock;
            cross_preload_group <= ctl_preload_group;
            cross_clock <= ctl_clock;
        end
    end

    always @(posedge clk) begin
        cross_coef <= coef_odd;
        cross_sample <= chain_sample;
        cross_preload <= preload_sample;
    end

    // Lane group registers and clock gates
    wire [NUM_GROUPS-1:0]    group_clk;
    wire [NUM_GROUPS-1:0]    group_preload_clk;
    wire [NUM_GROUPS-1:0]    group_result_clk;
    wire [NUM_GROUPS-1:0]    group_load;
    wire [NUM_GROUPS-1:0]    group_first;
    wire [12*NUM_GROUPS-1:0] group_coef;

    genvar group;
    generate
        for (group = 0; group < NUM_GROUPS; group = group + 1) begin : g_group
            localparam  WEST = group < NUM_GROUPS / 2;
            localparam [2:0] PLACE = WEST ? group : group - NUM_GROUPS / 2;
            reg         load_q;
            reg         first_q;
            reg         result_load_q;
            reg         preload_clock_q;
            reg         clock_q;
            reg  [11:0] coef_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_q <= 1'b0;
                    first_q <= 1'b0;
                    result_load_q <= 1'b0;
                    preload_clock_q <= 1'b0;
                    clock_q <= 1'b0;
                end else begin
                    load_q <= WEST ? ctl_load : cross_load;
                    first_q <= WEST ? ctl_first : cross_first;
                    result_load_q <= WEST ? ctl_result_load : cross_result_load;
                    preload_clock_q <= WEST ? ctl_preload_clock && ctl_preload_group == PLACE
                                            : cross_preload_clock && cross_preload_group == PLACE;
                    clock_q <= WEST ? ctl_clock : cross_clock;
                end
            end

            always @(posedge clk) begin
                coef_q <= WEST ? coef_even : cross_coef;
            end

            clk_gate u_cg (
                .clk        (clk),
                .enable     (clock_q),
                .test_enable(scan_en),
                .gclk       (group_clk[group])
            );

            clk_gate u_cg_preload (
                .clk        (clk),
                .enable     (preload_clock_q),
                .test_enable(scan_en),
                .gclk       (group_preload_clk[group])
            );

            clk_gate u_cg_result (
                .clk        (clk),
                .enable     (result_load_q),
                .test_enable(scan_en),
                .gclk       (group_result_clk[group])
            );

            assign group_load[group] = load_q;
            assign group_first[group] = first_q;
            assign group_coef[12*group +: 12] = coef_q;
        end
    endgenerate

    // Lanes
    // Samples move one lane down per cycle. The top lane of the west half takes the feed, the
    // top lane of the east half the corridor register. Preloads move down within a group only,
    // whose top lane takes the same feed.
    // The bottom lane of each half passes its sample to no lane, and that of each group its
    // preload.
    // verilator lint_off UNUSEDSIGNAL
    wire [24*NUM_LANES-1:0] lane_sample;
    wire [24*NUM_LANES-1:0] lane_preload;
    // verilator lint_on UNUSEDSIGNAL
    wire [52*NUM_LANES-1:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            wire [23:0] sample_in;
            wire [23:0] preload_in;

            if (lane == NH - 1) begin : g_west_top
                assign sample_in = chain_sample;
            end else if (lane == NUM_LANES - 1) begin : g_east_top
                assign sample_in = cross_sample;
            end else begin : g_inner
                assign sample_in = lane_sample[24*(lane+1) +: 24];
            end

            if (lane % 4 == 3) begin : g_group_top
                assign preload_in = lane < NH ? preload_sample : cross_preload;
            end else begin : g_group_inner
                assign preload_in = lane_preload[24*(lane+1) +: 24];
            end

            mf_lane u_lane (
                .clk        (group_clk[lane/4]),
                .preload_clk(group_preload_clk[lane/4]),
                .load       (group_load[lane/4]),
                .first      (group_first[lane/4]),
                .coef       (group_coef[12*(lane/4) +: 12]),
                .sample_in  (sample_in),
                .preload_in (preload_in),
                .result_clk (group_result_clk[lane/4]),
                .sample_out (lane_sample[24*lane +: 24]),
                .preload_out(lane_preload[24*lane +: 24]),
                .result_out (lane_result[52*lane +: 52])
            );
        end
    endgenerate

    // Result pipeline, aligned with the result load of the west lanes
    reg       cap1_valid;
    reg       cap1_east;
    reg [4:0] cap1_hyp;
    reg       cap1_last;
    reg       cap1_buf;
    reg [1:0] cap1_slot;
    reg       cap1_pass;
    reg       cap2_valid;
    reg       cap2_east;
    reg [4:0] cap2_hyp;
    reg       cap2_last;
    reg       cap2_buf;
    reg [1:0] cap2_slot;
    reg       cap2_pass;
    reg       res_buffer;

    wire       out_east = out_count >= HALF_RESULTS;
    wire [4:0] out_hyp = out_east ? out_count[4:0] - HALF_RESULTS[4:0] : out_count[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap1_valid <= 1'b0;
            cap1_east <= 1'b0;
            cap1_hyp <= 5'd0;
            cap1_last <= 1'b0;
            cap1_buf <= 1'b0;
            cap1_slot <= 2'd0;
            cap1_pass <= 1'b0;
            cap2_valid <= 1'b0;
            cap2_east <= 1'b0;
            cap2_hyp <= 5'd0;
            cap2_last <= 1'b0;
            cap2_buf <= 1'b0;
            cap2_slot <= 2'd0;
            cap2_pass <= 1'b0;
        end else begin
            cap1_valid <= out_active && !flush;
            cap1_east <= out_east;
            cap1_hyp <= out_hyp;
            cap1_last <= out_last && out_count == LAST_RESULT;
            cap1_buf <= out_buf;
            cap1_slot <= out_slot;
            cap1_pass <= out_pass;
            cap2_valid <= cap1_valid && !flush;
            cap2_east <= cap1_east;
            cap2_hyp <= cap1_hyp;
            cap2_last <= cap1_last;
            cap2_buf <= cap1_buf;
            cap2_slot <= cap1_slot;
            cap2_pass <= cap1_pass;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_slot <= 2'd0;
            res_ref <= 2'd0;
            res_hyp <= 5'd0;
            res_buffer <= 1'b0;
        end else begin
            res_valid <= cap2_valid && !flush;
            res_last <= cap2_valid && cap2_last && !flush;
            res_slot <= cap2_slot;
            res_ref <= {cap2_pass, cap2_east};
            res_hyp <= cap2_hyp;
            res_buffer <= cap2_buf;
        end
    end

    // Result select
    // The west lanes load their sums two cycles after pass_end and the east lanes one cycle
    // later, so the first read of a lane never comes before its load. The next load comes a
    // pass after its own, when the read of that lane is over.
    wire [5:0]  read_lane = cap2_east ? {1'b0, cap2_hyp} + HALF_RESULTS : {1'b0, cap2_hyp};
    wire [51:0] read_result = lane_result[52*read_lane +: 52];

    // Result output
    // Acquisition takes only the results of its write and add symbols, and the symbol stage
    // only those of a tracked symbol whose reference is the slot's own. The sums of every
    // other result are left out, so that the output and the units' result inputs hold.
    wire [1:0] read_role = info_tag[4*cap2_buf +: 2];
    wire       read_track = read_role == ROLE_TRACK;
    wire       read_used = read_track ? {cap2_pass, cap2_east} == cap2_slot : read_role != ROLE_IGNORE;
    wire       read_clk;

    clk_gate u_cg_read (
        .clk        (clk),
        .enable     (cap2_valid && read_used),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always @(posedge read_clk) begin
        res_re <= read_result[51:26];
        res_im <= read_result[25:0];
    end

    // Symbol fields of the result
    assign res_mode = info_mode[res_buffer];
    assign res_switched = info_switched[res_buffer];
    assign res_aligned = info_aligned[res_buffer];
    assign res_index = info_index[8*res_buffer +: 8];
    assign res_start = info_start[32*res_buffer +: 32];
    assign res_window = info_window[7*res_buffer +: 7];
    assign res_tag = info_tag[4*res_buffer +: 4];

    // Buffer states and symbol fields
    // A buffer stays running until its last result has left, so that a hand-over
    // cannot change the fields of results still in the stream.
    wire last_out = cap2_valid && cap2_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 2'b00;
            running <= 2'b00;
            older <= 1'b0;
            info_index <= 16'd0;
            info_mode <= 2'b00;
            info_switched <= 2'b00;
            info_aligned <= 2'b00;
            info_start <= 64'd0;
            info_window <= 14'd0;
            info_tag <= 8'd0;
        end else if (flush) begin
            queued <= 2'b00;
            running <= 2'b00;
        end else begin
            if (enqueue) begin
                queued[sym_buf] <= 1'b1;
                older <= queued[!sym_buf] ? !sym_buf : sym_buf;
                info_mode[sym_buf] <= sym_mode;
                info_switched[sym_buf] <= sym_switched;
                info_aligned[sym_buf] <= sym_aligned;
                if (sym_buf) begin
                    info_index[15:8] <= sym_index;
                    info_start[63:32] <= sym_start;
                end else begin
                    info_index[7:0] <= sym_index;
                    info_start[31:0] <= sym_start;
                end
            end
            if (start_q) begin
                queued[start_buffer] <= 1'b0;
                running[start_buffer] <= 1'b1;
                if (start_buffer) begin
                    info_window[13:7] <= next_window;
                    info_tag[7:4] <= next_tag;
                end else begin
                    info_window[6:0] <= next_window;
                    info_tag[3:0] <= next_tag;
                end
            end
            if (last_out) begin
                running[cap2_buf] <= 1'b0;
            end
        end
    end

    // Busy cycles per slot, taps of both passes
    reg [7:0] slot_count;
    reg [7:0] slot_max;
    wire [7:0] slot_total = slot_count + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 8'd0;
            slot_max <= 8'd0;
        end else begin
            if (pass_active) begin
                if (tap_count == 7'd0 && !cur_pass) begin
                    slot_count <= 8'd1;
                end else begin
                    slot_count <= slot_total;
                end
            end
            if (cap_clear) begin
                slot_max <= 8'd0;
            end else if (last_tap_now && cur_pass && slot_total > slot_max) begin
                slot_max <= slot_total;
            end
        end
    end

    assign slot_cycles_max = {8'd0, slot_max};

endmodule
