// Preamble acquisition. Symbols get their roles from their index, and over
// the acquisition symbols the window steps through the slot. Every result
// adds its magnitude into the accumulator SRAM of its reference by
// read-modify-write (the first round writes instead). After the last one we
// search all four accumulators for the largest word, and on a detection ask
// capture to skip so that later symbols land at the centre hypothesis and
// are tagged for tracking.
module acquisition #(
    parameter NUM_LANES = 32
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              enable,
    input              flush,
    input              cap_clear,
    input      [3:0]   acq_rounds,
    input      [31:0]  acq_threshold,
    input      [7:0]   sfd_pattern,
    input      [7:0]   payload_words,
    input      [7:0]   sfd_wait,

    input              sym_start_pulse,
    input      [7:0]   start_index,
    input              start_mode,
    output     [6:0]   next_window,
    output     [3:0]   next_tag,

    input              res_valid,
    input              res_last,
    input      [1:0]   res_slot,
    input      [1:0]   res_ref,
    input      [4:0]   res_hyp,
    input      [25:0]  res_re,
    input      [25:0]  res_im,
    input              res_mode,
    // verilator lint_off UNUSEDSIGNAL
    input              res_switched,
    input      [31:0]  res_start,
    // verilator lint_on UNUSEDSIGNAL
    input              res_aligned,
    input      [7:0]   res_index,
    input      [6:0]   res_window,
    // verilator lint_off UNUSEDSIGNAL
    input      [3:0]   res_tag,
    // verilator lint_on UNUSEDSIGNAL

    output     [3:0]   acc_rd_en,
    output     [8:0]   acc_rd_addr,
    input      [127:0] acc_rd_q,
    output     [3:0]   acc_wr_en,
    output     [8:0]   acc_wr_addr,
    output     [31:0]  acc_wr_data,

    output             skip_valid,
    output     [9:0]   skip_len,
    output     [7:0]   skip_after,
    input              track_done,
    input      [7:0]   track_done_index,

    output     [2:0]   rx_state,
    output     [17:0]  acq_peak,
    output             acq_peak_valid,
    output     [31:0]  acq_peak_value,
    output     [15:0]  acq_fails,

    output reg [7:0]   frame_pattern,
    output reg [7:0]   frame_wait,
    output reg [7:0]   frame_last_word
);

    localparam integer NH = NUM_LANES / 2;
    localparam integer WINDOWS_RANGING = (96 + NH - 1) / NH;
    localparam integer WINDOWS_DATA = (48 + NH - 1) / NH;
    localparam integer LAST_WINDOW_RANGING_INT = (WINDOWS_RANGING - 1) * NH;
    localparam integer LAST_WINDOW_DATA_INT = (WINDOWS_DATA - 1) * NH;
    localparam integer CENTRE_HYP_INT = NH / 2;

    localparam [9:0] CENTRE_HYP = CENTRE_HYP_INT[9:0];
    localparam [7:0] NW_RANGING = WINDOWS_RANGING[7:0];
    localparam [7:0] NW_DATA = WINDOWS_DATA[7:0];
    localparam [6:0] WINDOW_STEP = NH[6:0];
    localparam [6:0] LAST_WINDOW_RANGING = LAST_WINDOW_RANGING_INT[6:0];
    localparam [6:0] LAST_WINDOW_DATA = LAST_WINDOW_DATA_INT[6:0];

    localparam [1:0] ROLE_IGNORE = 2'd0;
    localparam [1:0] ROLE_WRITE = 2'd1;
    localparam [1:0] ROLE_ADD = 2'd2;
    localparam [1:0] ROLE_TRACK = 2'd3;

    localparam [2:0] ST_ACQUIRE = 3'd0;
    localparam [2:0] ST_DRAIN = 3'd1;
    localparam [2:0] ST_SEARCH = 3'd2;
    localparam [2:0] ST_DECIDE = 3'd3;
    localparam [2:0] ST_REPORT = 3'd4;
    localparam [2:0] ST_ALIGN = 3'd5;
    localparam [2:0] ST_TRACK = 3'd6;

    reg  [2:0]  state;
    reg         have_first;
    reg  [7:0]  first_index;
    reg         acq_mode;
    reg  [7:0]  total;
    reg  [7:0]  next_offset;
    reg  [6:0]  window_next;
    reg         first_round;
    reg  [7:0]  last_index;
    reg  [31:0] threshold;

    // Roles of the symbol the bank is about to start
    wire [3:0] rounds = (acq_rounds == 4'd0) ? 4'd1 : acq_rounds;
    wire [7:0] start_total = start_mode ? ({4'd0, rounds} * NW_DATA) : ({4'd0, rounds} * NW_RANGING);
    wire [6:0] start_last_window = start_mode ? LAST_WINDOW_DATA : LAST_WINDOW_RANGING;
    wire [6:0] last_window = acq_mode ? LAST_WINDOW_DATA : LAST_WINDOW_RANGING;
    wire [7:0] start_offset = start_index - first_index;
    wire [7:0] align_offset = start_index - last_index;
    wire [7:0] total_minus_one = total - 8'd1;

    reg        tag_restart;
    reg        tag_advance;
    reg [1:0]  tag_role;
    reg        tag_last;
    reg [6:0]  tag_window;

    // An acquisition starts with the first symbol at or after its first
    // index. A later symbol out of sequence or of the other mode starts it
    // anew, so that a missed symbol never leaves a round half written. A
    // symbol two past the last one while its results are still awaited, or
    // one past the aligned symbol before tracking has begun, can only follow
    // a lost hand-over in the bank; it also starts anew instead of waiting
    // forever.
    always @* begin
        tag_restart = 1'b0;
        tag_advance = 1'b0;
        if (state == ST_ACQUIRE) begin
            if (!have_first) begin
                tag_restart = ~start_offset[7];
            end else if (next_offset != total) begin
                if (start_offset == next_offset && start_mode == acq_mode) begin
                    tag_advance = 1'b1;
                end else begin
                    tag_restart = 1'b1;
                end
            end else if (start_offset > total) begin
                tag_restart = 1'b1;
            end
        end else if (state == ST_ALIGN && align_offset >= 8'd4) begin
            tag_restart = 1'b1;
        end
    end

    always @* begin
        tag_role = ROLE_IGNORE;
        tag_last = 1'b0;
        tag_window = 7'd0;
        if (tag_restart) begin
            tag_role = ROLE_WRITE;
            tag_last = (start_total == 8'd1);
        end else if (tag_advance) begin
            tag_role = first_round ? ROLE_WRITE : ROLE_ADD;
            tag_last = (next_offset == total_minus_one);
            tag_window = window_next;
        end else if (state == ST_TRACK || (state == ST_ALIGN && align_offset >= 8'd3)) begin
            tag_role = ROLE_TRACK;
        end
    end

    assign next_window = tag_window;
    assign next_tag = {1'b0, tag_last, tag_role};

    // Results of this acquisition
    wire       res_role_acquire = (res_tag[1:0] == ROLE_WRITE) || (res_tag[1:0] == ROLE_ADD);
    wire [7:0] res_offset = res_index - first_index;
    wire       take = res_valid && state == ST_ACQUIRE && have_first && res_role_acquire
                      && res_mode == acq_mode && res_offset < next_offset;
    wire       take_final = take && res_last && res_tag[2];
    wire       track_begin = res_valid && state == ST_ALIGN && res_tag[1:0] == ROLE_TRACK && res_aligned;

    // Accumulate pipeline: input, magnitude, read, add
    reg         p1_valid;
    reg         p1_first;
    reg         p1_mode;
    reg  [1:0]  p1_ref;
    reg  [1:0]  p1_slot;
    reg  [7:0]  p1_offset;
    reg  [25:0] p1_re;
    reg  [25:0] p1_im;
    reg         p2_valid;
    reg         p3_valid;
    reg         p4_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= take && !flush;
        end
    end

    wire input_clk;

    clk_gate u_input_cg (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_en),
        .gclk       (input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_mode   <= 1'b0;
            p1_slot   <= 2'd0;
            p1_offset <= 8'd0;
        end else begin
            p1_mode   <= res_mode;
            p1_slot   <= res_slot;
            p1_offset <= {1'b0, res_window} + {3'b0, res_hyp};
        end
    end

    always @(posedge input_clk) begin
        p1_first <= (res_tag[1:0] == ROLE_WRITE);
        p1_ref   <= res_ref;
        p1_re    <= res_re;
        p1_im    <= res_im;
    end

    // Accumulate clock
    // The magnitude, the first and reference flags of stages 2 to 5 and the sum are only
    // used along with their stage's valid, so they stop while no stage before them is valid.
    // The addresses keep the free clock, because they drive the SRAM pins.
    wire accumulate_clk;

    clk_gate u_accumulate_cg (
        .clk        (clk),
        .enable     (p1_valid || p2_valid || p3_valid || p4_valid),
        .test_enable(scan_en),
        .gclk       (accumulate_clk)
    );

    wire [25:0] mag;

    magnitude u_magnitude (
        .clk(accumulate_clk),
        .re (p1_re),
        .im (p1_im),
        .mag(mag)
    );

    reg         p5_valid;
    reg         p2_first;
    reg         p3_first;
    reg         p4_first;
    reg  [1:0]  p2_ref;
    reg  [1:0]  p3_ref;
    reg  [1:0]  p4_ref;
    reg  [1:0]  p5_ref;
    reg  [8:0]  p2_addr;
    reg  [8:0]  p3_addr;
    reg  [8:0]  p4_addr;
    reg  [8:0]  p5_addr;
    reg  [31:0] p5_data;

    wire [7:0] slot_length = p1_mode ? 8'd48 : 8'd96;
    wire [8:0] slot_base_data = {2'b0, p1_slot, 5'b0} + {3'b0, p1_slot, 4'b0};
    wire [8:0] slot_base = p1_mode ? slot_base_data : {slot_base_data[7:0], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
        end else if (flush) begin
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid && p1_offset < slot_length;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            p5_valid <= p4_valid;
        end
    end

    // Addresses have a reset so that no SRAM pin is unknown while idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_addr <= 9'd0;
            p3_addr <= 9'd0;
            p4_addr <= 9'd0;
            p5_addr <= 9'd0;
        end else begin
            p2_addr <= slot_base + {1'b0, p1_offset};
            p3_addr <= p2_addr;
            p4_addr <= p3_addr;
            p5_addr <= p4_addr;
        end
    end

    always @(posedge accumulate_clk) begin
        p2_first <= p1_first;
        p2_ref   <= p1_ref;
        p3_first <= p2_first;
        p3_ref   <= p2_ref;
        p4_first <= p3_first;
        p4_ref   <= p3_ref;
        p5_ref   <= p4_ref;
    end

    // The read issued from stage 2 returns in time for stage 5
    wire [31:0] old_sum = acc_rd_q[32 * p4_ref +: 32];
    wire [32:0] new_sum = {1'b0, old_sum} + {7'b0, mag};

    always @(posedge accumulate_clk) begin
        if (p4_first) begin
            p5_data <= {6'b0, mag};
        end else if (new_sum[32]) begin
            p5_data <= 32'hFFFF_FFFF;
        end else begin
            p5_data <= new_sum[31:0];
        end
    end

    assign acc_wr_en = {4{p5_valid}} & (4'b0001 << p5_ref);
    assign acc_wr_addr = p5_addr;
    assign acc_wr_data = p5_data;

    // Search over all four accumulators
    reg         search_read;
    reg  [8:0]  search_addr;
    reg         read_valid;
    reg  [8:0]  read_offset;
    reg         data_valid;
    reg  [8:0]  data_offset;
    reg         pair_valid;
    reg  [8:0]  pair_offset;
    reg  [31:0] pair_low_value;
    reg         pair_low_ref;
    reg  [31:0] pair_high_value;
    reg         pair_high_ref;
    reg         quad_valid;
    reg  [8:0]  quad_offset;
    reg  [31:0] quad_value;
    reg  [1:0]  quad_ref;
    reg  [31:0] best_value;
    reg  [1:0]  best_ref;
    reg  [8:0]  best_offset;

    wire [8:0] last_addr = acq_mode ? 9'd191 : 9'd383;
    wire       drained = !p1_valid && !p2_valid && !p3_valid && !p4_valid && !p5_valid;
    wire       search_done = !search_read && !read_valid && !data_valid && !pair_valid && !quad_valid;

    wire [31:0] word0 = acc_rd_q[31:0];
    wire [31:0] word1 = acc_rd_q[63:32];
    wire [31:0] word2 = acc_rd_q[95:64];
    wire [31:0] word3 = acc_rd_q[127:96];

    assign acc_rd_en = search_read ? 4'b1111 : ({4{p2_valid && !p2_first}} & (4'b0001 << p2_ref));
    assign acc_rd_addr = search_read ? search_addr : p2_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            pair_valid <= 1'b0;
            quad_valid <= 1'b0;
        end else if (flush) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            pair_valid <= 1'b0;
            quad_valid <= 1'b0;
        end else begin
            read_valid <= search_read;
            data_valid <= read_valid;
            pair_valid <= data_valid;
            quad_valid <= pair_valid;
        end
    end

    // Search clock
    // It runs from the drain to the report. The compare pipeline below is used only along
    // with quad_valid, which follows search_read, so it stops outside these states too.
    wire search_phase = (state == ST_DRAIN) || (state == ST_SEARCH) || (state == ST_DECIDE)
                        || (state == ST_REPORT);
    wire search_clk;

    clk_gate u_search_cg (
        .clk        (clk),
        .enable     (search_phase),
        .test_enable(scan_en),
        .gclk       (search_clk)
    );

    // Equal words keep the lower reference and the lower offset
    always @(posedge search_clk) begin
        read_offset <= search_addr;
        data_offset <= read_offset;
        pair_offset <= data_offset;
        quad_offset <= pair_offset;

        if (word1 > word0) begin
            pair_low_value <= word1;
            pair_low_ref   <= 1'b1;
        end else begin
            pair_low_value <= word0;
            pair_low_ref   <= 1'b0;
        end

        if (word3 > word2) begin
            pair_high_value <= word3;
            pair_high_ref   <= 1'b1;
        end else begin
            pair_high_value <= word2;
            pair_high_ref   <= 1'b0;
        end

        if (pair_high_value > pair_low_value) begin
            quad_value <= pair_high_value;
            quad_ref   <= {1'b1, pair_high_ref};
        end else begin
            quad_value <= pair_low_value;
            quad_ref   <= {1'b0, pair_low_ref};
        end
    end

    // Decision, skip and peak
    reg         detected;
    reg  [9:0]  skip_shift;
    reg         skip_valid_q;
    reg  [9:0]  skip_len_q;
    reg  [7:0]  skip_after_q;
    reg  [1:0]  peak_ref;
    reg  [8:0]  peak_offset;
    reg  [31:0] peak_value;
    reg         peak_valid;
    reg  [15:0] fails;
    reg  [2:0]  rx_state_q;

    wire [9:0] sym_length = acq_mode ? 10'd192 : 10'd384;
    wire [9:0] peak_base_data = {3'b0, best_ref, 5'b0} + {4'b0, best_ref, 4'b0};
    wire [9:0] peak_base = acq_mode ? peak_base_data : {peak_base_data[8:0], 1'b0};
    wire [9:0] skip_wrapped = skip_shift[9] ? (skip_shift + sym_length) : skip_shift;

    // Receiver states
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ST_ACQUIRE;
            have_first   <= 1'b0;
            first_index  <= 8'd0;
            search_read  <= 1'b0;
            skip_valid_q <= 1'b0;
        end else if (flush) begin
            state        <= ST_ACQUIRE;
            have_first   <= 1'b0;
            first_index  <= 8'd0;
            search_read  <= 1'b0;
            skip_valid_q <= 1'b0;
        end else begin
            skip_valid_q <= 1'b0;

            if (sym_start_pulse && tag_restart) begin
                have_first  <= 1'b1;
                first_index <= start_index;
            end

            case (state)
                ST_ACQUIRE: begin
                    if (take_final) begin
                        state <= ST_DRAIN;
                    end
                end

                ST_DRAIN: begin
                    if (drained) begin
                        state       <= ST_SEARCH;
                        search_read <= 1'b1;
                    end
                end

                ST_SEARCH: begin
                    if (search_read && search_addr == last_addr) begin
                        search_read <= 1'b0;
                    end
                    if (search_done) begin
                        state <= ST_DECIDE;
                    end
                end

                ST_DECIDE: begin
                    state <= ST_REPORT;
                end

                ST_REPORT: begin
                    if (detected) begin
                        skip_valid_q <= 1'b1;
                        state        <= ST_ALIGN;
                    end else begin
                        first_index  <= last_index + 8'd2;
                        have_first   <= 1'b0;
                        state        <= ST_ACQUIRE;
                    end
                end

                ST_ALIGN: begin
                    if (sym_start_pulse && tag_restart) begin
                        state <= ST_ACQUIRE;
                    end else if (track_done) begin
                        first_index <= track_done_index + 8'd2;
                        have_first  <= 1'b0;
                        state       <= ST_ACQUIRE;
                    end else if (track_begin) begin
                        state <= ST_TRACK;
                    end
                end

                ST_TRACK: begin
                    if (track_done) begin
                        first_index <= track_done_index + 8'd2;
                        have_first  <= 1'b0;
                        state       <= ST_ACQUIRE;
                    end
                end

                default: begin
                    state <= ST_ACQUIRE;
                end
            endcase
        end
    end

    // Round registers, loaded as an acquisition symbol starts
    // The frame settings are taken here with the threshold and the rounds, so that the frame
    // that this acquisition detects keeps them however FRAME_CFG changes before its session.
    wire round_clk;

    clk_gate u_round_cg (
        .clk        (clk),
        .enable     (sym_start_pulse && (tag_restart || tag_advance)),
        .test_enable(scan_en),
        .gclk       (round_clk)
    );

    always @(posedge round_clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_mode    <= 1'b0;
            total       <= 8'd0;
            next_offset <= 8'd0;
            window_next <= 7'd0;
            first_round <= 1'b0;
            last_index  <= 8'd0;
            threshold   <= 32'd0;
            frame_pattern   <= 8'd0;
            frame_wait      <= 8'd0;
            frame_last_word <= 8'd0;
        end else begin
            if (tag_restart) begin
                acq_mode    <= start_mode;
                total       <= start_total;
                threshold   <= acq_threshold;
                frame_pattern   <= sfd_pattern;
                frame_wait      <= sfd_wait;
                frame_last_word <= (payload_words == 8'd0) ? 8'd0 : (payload_words - 8'd1);
                next_offset <= 8'd1;
                if (start_last_window == 7'd0) begin
                    window_next <= 7'd0;
                    first_round <= 1'b0;
                end else begin
                    window_next <= WINDOW_STEP;
                    first_round <= 1'b1;
                end
            end else begin
                next_offset <= next_offset + 8'd1;
                if (window_next == last_window) begin
                    window_next <= 7'd0;
                    first_round <= 1'b0;
                end else begin
                    window_next <= window_next + WINDOW_STEP;
                end
            end

            if (tag_last) begin
                last_index <= start_index;
            end
        end
    end

    // Search, decision, skip and peak
    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_addr  <= 9'd0;
            best_value   <= 32'd0;
            best_ref     <= 2'd0;
            best_offset  <= 9'd0;
            detected     <= 1'b0;
            skip_shift   <= 10'd0;
            skip_len_q   <= 10'd0;
            skip_after_q <= 8'd0;
            peak_ref     <= 2'd0;
            peak_offset  <= 9'd0;
            peak_value   <= 32'd0;
            peak_valid   <= 1'b0;
        end else if (!flush) begin
            case (state)
                ST_DRAIN: begin
                    if (drained) begin
                        search_addr <= 9'd0;
                        best_value  <= 32'd0;
                        best_ref    <= 2'd0;
                        best_offset <= 9'd0;
                    end
                end

                ST_SEARCH: begin
                    if (search_read) begin
                        search_addr <= search_addr + 9'd1;
                    end
                    if (quad_valid && quad_value > best_value) begin
                        best_value  <= quad_value;
                        best_ref    <= quad_ref;
                        best_offset <= quad_offset;
                    end
                end

                ST_DECIDE: begin
                    detected   <= (best_value >= threshold);
                    skip_shift <= {1'b0, best_offset} - peak_base - CENTRE_HYP;
                end

                ST_REPORT: begin
                    if (detected) begin
                        skip_len_q   <= acq_mode ? {skip_wrapped[8:0], 1'b0} : skip_wrapped;
                        skip_after_q <= last_index + 8'd2;
                        peak_ref     <= best_ref;
                        peak_offset  <= best_offset;
                        peak_value   <= best_value;
                        peak_valid   <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Failed searches
    // The counter stays on the free clock: a gate for 16 flops saves under 0.1 mW, and the short
    // branch behind it could not be given the lag that the gate takes from the clock's high phase.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fails <= 16'd0;
        end else if (cap_clear) begin
            fails <= 16'd0;
        end else if (!flush && state == ST_REPORT && !detected) begin
            fails <= fails + 16'd1;
        end
    end

    // Receiver state for STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_state_q <= 3'd0;
        end else if (!enable) begin
            rx_state_q <= 3'd0;
        end else begin
            case (state)
                ST_ACQUIRE: rx_state_q <= 3'd1;
                ST_ALIGN:   rx_state_q <= 3'd3;
                ST_TRACK:   rx_state_q <= 3'd4;
                default:    rx_state_q <= 3'd2;
            endcase
        end
    end

    assign skip_valid = skip_valid_q;
    assign skip_len = skip_len_q;
    assign skip_after = skip_after_q;
    assign rx_state = rx_state_q;
    assign acq_peak = {peak_ref, 7'd0, peak_offset};
    assign acq_peak_valid = peak_valid;
    assign acq_peak_value = peak_value;
    assign acq_fails = fails;

endmodule
