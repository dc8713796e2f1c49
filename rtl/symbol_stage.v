// Tracking, demodulation and the record and payload writers. For each slot
// of a tracked symbol we take the results of the slot's own reference, find
// the peak hypothesis and its neighbours as they stream past, and hand them
// to a slot finisher that interpolates the peak time with a sequential
// divider and decides the DQPSK dibit against the previous symbol. After the
// fourth slot the symbol gets its record, its byte goes to the SFD search or
// the payload, and the end of a frame or an SFD timeout ends tracking.
// Each bank that loads only at one of these steps is clocked through a gate
// enabled by its load condition, so most of the stage stops between symbols.
module symbol_stage #(
    parameter NUM_LANES = 32
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              flush,
    input              cap_clear,
    input      [7:0]   frame_pattern,
    input      [7:0]   frame_wait,
    input      [7:0]   frame_last_word,

    input              res_valid,
    input              res_last,
    input      [1:0]   res_slot,
    input      [1:0]   res_ref,
    input      [4:0]   res_hyp,
    input      [25:0]  res_re,
    input      [25:0]  res_im,
    input              res_mode,
    input              res_switched,
    input              res_aligned,
    input      [7:0]   res_index,
    input      [31:0]  res_start,
    // verilator lint_off UNUSEDSIGNAL
    input      [6:0]   res_window,
    input      [3:0]   res_tag,
    // verilator lint_on UNUSEDSIGNAL

    output             track_done,
    output     [7:0]   track_done_index,

    output             rec_wr_en,
    output     [8:0]   rec_wr_addr,
    output     [31:0]  rec_wr_data,
    output     [7:0]   rec_wptr,
    input      [7:0]   rec_rptr,
    input              rec_clear,

    output             pay_wr_en,
    output     [7:0]   pay_wr_addr,
    output     [31:0]  pay_wr_data,
    output             pay_wr_last,
    output             pay_wr_cut,
    output     [8:0]   pay_wptr,
    input      [8:0]   pay_rptr,
    input              pay_clear,

    output             frame_done,
    output     [15:0]  rec_drops,
    output     [15:0]  pay_drops,
    output     [15:0]  sfd_fails
);

    localparam integer LAST_HYP_INT = NUM_LANES / 2 - 1;
    localparam [4:0] LAST_HYP = LAST_HYP_INT[4:0];

    localparam [1:0] ROLE_TRACK = 2'd3;

    // Set in the cycle that finalizes the last symbol of a frame
    wire session_end;

    // Symbol selection
    reg         between;
    reg         symbol_take;
    reg         symbol_first;
    reg         active;

    wire role_track = (res_tag[1:0] == ROLE_TRACK);
    wire opens_session = between && role_track && !active && res_aligned;
    wire take_now = between ? (role_track && (active || res_aligned)) : symbol_take;
    wire relevant = res_valid && take_now && (res_ref == res_slot) && !session_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            between      <= 1'b1;
            symbol_take  <= 1'b0;
            symbol_first <= 1'b0;
        end else if (flush) begin
            between      <= 1'b1;
            symbol_take  <= 1'b0;
            symbol_first <= 1'b0;
        end else begin
            if (res_valid) begin
                between <= res_last;
            end
            if (res_valid && between) begin
                symbol_take  <= take_now && !session_end;
                symbol_first <= opens_session;
            end else if (session_end) begin
                symbol_take <= 1'b0;
            end
        end
    end

    // Symbol details for its record, kept from its last result
    reg  [7:0]  meta_index;
    reg         meta_mode;
    reg         meta_switched;
    reg  [31:0] meta_start;
    reg         meta_first;

    wire meta_load = res_valid && take_now && res_last;
    wire meta_clk;

    clk_gate u_meta_cg (
        .clk        (clk),
        .enable     (meta_load),
        .test_enable(scan_en),
        .gclk       (meta_clk)
    );

    always @(posedge meta_clk) begin
        meta_index    <= res_index;
        meta_mode     <= res_mode;
        meta_switched <= res_switched;
        meta_start    <= res_start;
        meta_first    <= between ? opens_session : symbol_first;
    end

    // Result pipeline alongside the magnitude
    reg         t1_valid;
    reg         t2_valid;
    reg         t3_valid;
    reg  [1:0]  t1_slot;
    reg  [1:0]  t2_slot;
    reg  [1:0]  t3_slot;
    reg  [4:0]  t1_hyp;
    reg  [4:0]  t2_hyp;
    reg  [4:0]  t3_hyp;
    reg  [31:0] t1_z;
    reg  [31:0] t2_z;
    reg  [31:0] t3_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else if (flush || session_end) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else begin
            t1_valid <= relevant;
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
        end
    end

    // The data of the pipeline and the magnitude are used only along with t3_valid, so they
    // stop while no relevant result is on its way.
    wire result_clk;

    clk_gate u_result_cg (
        .clk        (clk),
        .enable     (relevant || t1_valid || t2_valid),
        .test_enable(scan_en),
        .gclk       (result_clk)
    );

    always @(posedge result_clk) begin
        t1_slot <= res_slot;
        t1_hyp  <= res_hyp;
        t1_z    <= {res_re[25:10], res_im[25:10]};
        t2_slot <= t1_slot;
        t2_hyp  <= t1_hyp;
        t2_z    <= t1_z;
        t3_slot <= t2_slot;
        t3_hyp  <= t2_hyp;
        t3_z    <= t2_z;
    end

    wire [25:0] mag;

    magnitude u_magnitude (
        .clk(result_clk),
        .re (res_re),
        .im (res_im),
        .mag(mag)
    );

    // Peak search over the hypotheses of one slot. The three magnitudes
    // around the clamped peak are taken from a sliding window as soon as
    // the one after the centre has gone past.
    reg  [25:0] best_mag;
    reg  [31:0] best_z;
    reg  [4:0]  capture_at;
    reg  [25:0] window_older;
    reg  [25:0] window_old;
    reg  [25:0] triple_a;
    reg  [25:0] triple_b;
    reg  [25:0] triple_c;
    reg  [4:0]  triple_centre;

    wire        new_max = (t3_hyp == 5'd0) || (mag > best_mag);
    wire [4:0]  capture_for_hyp = (t3_hyp == 5'd0) ? 5'd2 :
                                  (t3_hyp == LAST_HYP) ? LAST_HYP : (t3_hyp + 5'd1);
    wire [4:0]  capture_next = new_max ? capture_for_hyp : capture_at;
    wire        take_triple = (t3_hyp == capture_next);

    wire [25:0] best_mag_next = new_max ? mag : best_mag;
    wire [31:0] best_z_next = new_max ? t3_z : best_z;
    wire [25:0] triple_a_next = take_triple ? window_older : triple_a;
    wire [25:0] triple_b_next = take_triple ? window_old : triple_b;
    wire [25:0] triple_c_next = take_triple ? mag : triple_c;
    wire [4:0]  triple_centre_next = take_triple ? (t3_hyp - 5'd1) : triple_centre;

    wire peak_clk;

    clk_gate u_peak_cg (
        .clk        (clk),
        .enable     (t3_valid),
        .test_enable(scan_en),
        .gclk       (peak_clk)
    );

    always @(posedge peak_clk) begin
        best_mag      <= best_mag_next;
        best_z        <= best_z_next;
        capture_at    <= capture_next;
        window_older  <= window_old;
        window_old    <= mag;
        triple_a      <= triple_a_next;
        triple_b      <= triple_b_next;
        triple_c      <= triple_c_next;
        triple_centre <= triple_centre_next;
    end

    // Hand-over to the slot finisher
    wire        hand_over = t3_valid && (t3_hyp == LAST_HYP);
    wire        finisher_load;
    reg         queued;
    reg  [1:0]  queued_slot;
    reg  [25:0] queued_a;
    reg  [25:0] queued_b;
    reg  [25:0] queued_c;
    reg  [4:0]  queued_centre;
    reg  [25:0] queued_peak;
    reg  [31:0] queued_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 1'b0;
        end else if (flush || session_end) begin
            queued <= 1'b0;
        end else if (hand_over) begin
            queued <= 1'b1;
        end else if (finisher_load) begin
            queued <= 1'b0;
        end
    end

    wire queue_clk;

    clk_gate u_queue_cg (
        .clk        (clk),
        .enable     (hand_over),
        .test_enable(scan_en),
        .gclk       (queue_clk)
    );

    always @(posedge queue_clk) begin
        queued_slot   <= t3_slot;
        queued_a      <= triple_a_next;
        queued_b      <= triple_b_next;
        queued_c      <= triple_c_next;
        queued_centre <= triple_centre_next;
        queued_peak   <= best_mag_next;
        queued_z      <= best_z_next;
    end

    // Slot finisher
    reg         busy;
    reg  [3:0]  step;
    reg  [1:0]  work_slot;
    reg  [4:0]  work_centre;
    reg  [25:0] work_peak;
    reg  [31:0] work_z;
    reg         slot_complete;

    wire        divide_done;
    wire [6:0]  quotient;

    assign finisher_load = queued && !busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            step          <= 4'd0;
            slot_complete <= 1'b0;
        end else if (flush || session_end) begin
            busy          <= 1'b0;
            step          <= 4'd0;
            slot_complete <= 1'b0;
        end else begin
            slot_complete <= divide_done;
            if (finisher_load) begin
                busy <= 1'b1;
                step <= 4'd1;
            end else if (slot_complete) begin
                busy <= 1'b0;
                step <= 4'd0;
            end else if (busy) begin
                step <= step + 4'd1;
            end
        end
    end

    wire work_clk;

    clk_gate u_work_cg (
        .clk        (clk),
        .enable     (finisher_load),
        .test_enable(scan_en),
        .gclk       (work_clk)
    );

    always @(posedge work_clk) begin
        work_slot   <= queued_slot;
        work_centre <= queued_centre;
        work_peak   <= queued_peak;
        work_z      <= queued_z;
    end

    // Finisher arithmetic clock
    // The parabola, product and phase registers load only in steps 1 to 9. The operand and
    // product pipeline stops outside them as well, because steps 4 to 7 only use products of
    // operands loaded from step 1 on.
    wire finisher_clk;

    clk_gate u_finisher_cg (
        .clk        (clk),
        .enable     ((step != 4'd0) && (step <= 4'd9)),
        .test_enable(scan_en),
        .gclk       (finisher_clk)
    );

    // Parabola through the three magnitudes. The finisher reads the
    // neighbours from the hand-over registers in step 1 only, because the
    // next hand-over comes at least NUM_LANES/2 cycles after this one.
    reg  [26:0] num;
    reg  [28:0] den_half;
    reg         num_neg;
    reg         den_positive;

    always @(posedge finisher_clk) begin
        if (step == 4'd1) begin
            num      <= {1'b0, queued_c} - {1'b0, queued_a};
            den_half <= {2'b0, queued_b, 1'b0} - {3'b0, queued_a} - {3'b0, queued_c};
        end
        if (step == 4'd2) begin
            num     <= num[26] ? (~num + 27'd1) : num;
            num_neg <= num[26];
        end
        if (step == 4'd3) begin
            den_positive <= !den_half[28] && (den_half != 29'd0);
        end
    end

    // floor(|num| * 128 / den) with den = 2 * den_half, taken as floor(|num| * 64 / den_half)
    seq_divider u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .clear      (flush || session_end),
        .start      (busy && step == 4'd3),
        .numerator  (num[25:0]),
        .denominator(den_half[27:0]),
        .done       (divide_done),
        .quotient   (quotient)
    );

    // Phase difference to the previous symbol, one 16 x 16 product per cycle
    reg  [31:0] z_prev [0:3];
    reg  [15:0] operand_a;
    reg  [15:0] operand_b;
    reg  [24:0] product_low;
    reg  [23:0] product_high;
    reg  [31:0] product;
    reg  [32:0] d_re;
    reg  [32:0] d_im;
    reg         re_neg;
    reg         im_neg;
    reg  [1:0]  dibit;

    wire [31:0] z_ref = z_prev[work_slot];
    wire [32:0] product_wide = {product[31], product};

    always @(posedge finisher_clk) begin
        case (step)
            4'd1: begin
                operand_a <= work_z[31:16];
                operand_b <= z_ref[31:16];
            end
            4'd2: begin
                operand_a <= work_z[15:0];
                operand_b <= z_ref[15:0];
            end
            4'd3: begin
                operand_a <= work_z[15:0];
                operand_b <= z_ref[31:16];
            end
            default: begin
                operand_a <= work_z[31:16];
                operand_b <= z_ref[15:0];
            end
        endcase
    end

    always @(posedge finisher_clk) begin
        product_low  <= $signed(operand_a) * $signed({1'b0, operand_b[7:0]});
        product_high <= $signed(operand_a) * $signed(operand_b[15:8]);
        product      <= {product_high, 8'b0} + {{7{product_low[24]}}, product_low};
    end

    // Real part in steps 4 and 5, imaginary part in 6 and 7, each then made absolute
    always @(posedge finisher_clk) begin
        case (step)
            4'd4: d_re <= product_wide;
            4'd5: d_re <= d_re + product_wide;
            4'd6: d_re <= d_re[32] ? (~d_re + 33'd1) : d_re;
            default: d_re <= d_re;
        endcase
        case (step)
            4'd6: d_im <= product_wide;
            4'd7: d_im <= d_im - product_wide;
            4'd8: d_im <= d_im[32] ? (~d_im + 33'd1) : d_im;
            default: d_im <= d_im;
        endcase
        if (step == 4'd6) begin
            re_neg <= d_re[32];
        end
        if (step == 4'd8) begin
            im_neg <= d_im[32];
        end
        if (step == 4'd9) begin
            if (d_re >= d_im) begin
                dibit <= re_neg ? 2'd3 : 2'd0;
            end else begin
                dibit <= im_neg ? 2'd2 : 2'd1;
            end
        end
    end

    // Peak time of the slot
    reg  [15:0] slot_time;
    wire [6:0]  frac_abs = den_positive ? quotient : 7'd0;
    wire [15:0] frac = num_neg ? (16'd0 - {9'd0, frac_abs}) : {9'd0, frac_abs};

    wire slot_time_clk;

    clk_gate u_slot_time_cg (
        .clk        (clk),
        .enable     (divide_done),
        .test_enable(scan_en),
        .gclk       (slot_time_clk)
    );

    always @(posedge slot_time_clk) begin
        slot_time <= {4'd0, work_centre, 7'd0} + frac;
    end

    // Symbol sums, completed slot by slot
    reg  [15:0] time_sum;
    reg  [15:0] offset_sum;
    reg  [27:0] peak_sum;
    reg  [7:0]  byte_value;
    reg         symbol_ready;

    wire        slot_zero = (work_slot == 2'd0);

    wire sums_clk;

    clk_gate u_sums_cg (
        .clk        (clk),
        .enable     (slot_complete),
        .test_enable(scan_en),
        .gclk       (sums_clk)
    );

    always @(posedge sums_clk) begin
        time_sum   <= (slot_zero ? 16'd0 : time_sum) + slot_time;
        offset_sum <= work_slot[0] ? (offset_sum - slot_time) : ((slot_zero ? 16'd0 : offset_sum) + slot_time);
        peak_sum   <= (slot_zero ? 28'd0 : peak_sum) + {2'b0, work_peak};
        z_prev[work_slot] <= work_z;
        case (work_slot)
            2'd0: byte_value[1:0] <= dibit;
            2'd1: byte_value[3:2] <= dibit;
            2'd2: byte_value[5:4] <= dibit;
            default: byte_value[7:6] <= dibit;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_ready <= 1'b0;
        end else if (flush) begin
            symbol_ready <= 1'b0;
        end else begin
            symbol_ready <= slot_complete && (work_slot == 2'd3);
        end
    end

    // Frame: SFD search, then payload
    reg  [15:0] symbol_number;
    reg         in_payload;
    reg  [1:0]  byte_slot;
    reg  [7:0]  word_count;
    reg  [23:0] word_low;
    reg  [7:0]  config_pattern;
    reg  [7:0]  config_wait;
    reg  [7:0]  config_last_word;

    wire [7:0]  symbol_byte = meta_first ? 8'd0 : byte_value;
    wire        sfd_hit = !in_payload && !meta_first && (symbol_byte == config_pattern);
    wire        sfd_timeout = !in_payload && !sfd_hit && (symbol_number >= {8'd0, config_wait});
    wire        word_complete = in_payload && (byte_slot == 2'd3);
    wire        last_word = word_complete && (word_count == config_last_word);

    assign session_end = symbol_ready && (sfd_timeout || last_word);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (flush) begin
            active <= 1'b0;
        end else if (res_valid && opens_session) begin
            active <= 1'b1;
        end else if (session_end) begin
            active <= 1'b0;
        end
    end

    // Symbol clock
    // The frame registers, the record's first word and the drop and failure counts load only
    // with a finished symbol, a session start or a CLEAR, so one gate serves them all.
    wire symbol_clk;

    clk_gate u_symbol_cg (
        .clk        (clk),
        .enable     (symbol_ready || cap_clear || (res_valid && opens_session)),
        .test_enable(scan_en),
        .gclk       (symbol_clk)
    );

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_number    <= 16'd0;
            in_payload       <= 1'b0;
            byte_slot        <= 2'd0;
            word_count       <= 8'd0;
            config_pattern   <= 8'd0;
            config_wait      <= 8'd0;
            config_last_word <= 8'd0;
        end else if (!flush) begin
            if (res_valid && opens_session) begin
                symbol_number    <= 16'd0;
                in_payload       <= 1'b0;
                byte_slot        <= 2'd0;
                word_count       <= 8'd0;
                config_pattern   <= frame_pattern;
                config_wait      <= frame_wait;
                config_last_word <= frame_last_word;
            end else if (symbol_ready) begin
                symbol_number <= symbol_number + 16'd1;
                if (sfd_hit) begin
                    in_payload <= 1'b1;
                end
                if (in_payload) begin
                    byte_slot <= byte_slot + 2'd1;
                end
                if (word_complete) begin
                    word_count <= word_count + 8'd1;
                end
            end
        end
    end

    always @(posedge symbol_clk) begin
        if (symbol_ready && in_payload) begin
            case (byte_slot)
                2'd0: word_low[7:0] <= symbol_byte;
                2'd1: word_low[15:8] <= symbol_byte;
                default: word_low[23:16] <= symbol_byte;
            endcase
        end
    end

    // End of tracking
    reg         track_done_q;
    reg  [7:0]  track_done_index_q;
    reg         frame_done_q;
    reg  [15:0] sfd_fails_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_done_q <= 1'b0;
            frame_done_q <= 1'b0;
        end else begin
            track_done_q <= session_end && !flush;
            frame_done_q <= symbol_ready && last_word && !flush;
        end
    end

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_done_index_q <= 8'd0;
            sfd_fails_q        <= 16'd0;
        end else begin
            if (session_end) begin
                track_done_index_q <= meta_index;
            end
            if (cap_clear) begin
                sfd_fails_q <= 16'd0;
            end else if (symbol_ready && sfd_timeout && !flush) begin
                sfd_fails_q <= sfd_fails_q + 16'd1;
            end
        end
    end

    // Record writer
    reg         rec_busy;
    reg  [1:0]  rec_word;
    reg  [7:0]  rec_wptr_q;
    reg  [15:0] rec_drops_q;
    reg  [28:0] rec_first_word;

    wire        rec_full = (rec_wptr_q[7] != rec_rptr[7]) && (rec_wptr_q[6:0] == rec_rptr[6:0]);
    wire        rec_start = symbol_ready && !flush && !rec_clear && !rec_full;
    wire [15:0] arrival = {{2{time_sum[15]}}, time_sum[15:2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_busy   <= 1'b0;
            rec_word   <= 2'd0;
            rec_wptr_q <= 8'd0;
        end else if (rec_clear) begin
            rec_busy   <= 1'b0;
            rec_word   <= 2'd0;
            rec_wptr_q <= 8'd0;
        end else if (rec_start) begin
            rec_busy <= 1'b1;
            rec_word <= 2'd0;
        end else if (rec_busy) begin
            rec_word <= rec_word + 2'd1;
            if (rec_word == 2'd3) begin
                rec_busy   <= 1'b0;
                rec_wptr_q <= rec_wptr_q + 8'd1;
            end
        end
    end

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_drops_q <= 16'd0;
        end else if (cap_clear) begin
            rec_drops_q <= 16'd0;
        end else if (symbol_ready && !flush && !rec_clear && rec_full) begin
            rec_drops_q <= rec_drops_q + 16'd1;
        end
    end

    always @(posedge symbol_clk) begin
        if (rec_start) begin
            rec_first_word <= {symbol_byte, meta_first, in_payload, sfd_hit, meta_switched, meta_mode, symbol_number};
        end
    end

    // Words 1 to 3 come straight from the symbol registers, which hold
    // until the next symbol's first slot completes, well after the record.
    reg  [31:0] rec_word_data;

    always @* begin
        case (rec_word)
            2'd0: rec_word_data = {rec_first_word[28:21], 3'b0, rec_first_word[20:0]};
            2'd1: rec_word_data = meta_start;
            2'd2: rec_word_data = {offset_sum, arrival};
            default: rec_word_data = {5'b0, peak_sum[26:0]};
        endcase
    end

    assign rec_wr_en = rec_busy && !rec_clear;
    assign rec_wr_addr = {rec_wptr_q[6:0], rec_word};
    assign rec_wr_data = rec_word_data;
    assign rec_wptr = rec_wptr_q;

    // Payload writer
    // A frame that ends early after some of its words were written gets a closing word of
    // zero with the last and cut flags. So does a frame whose last word meets a full buffer,
    // since that word carried its last flag. After the buffer is cleared inside a payload,
    // the rest of that frame is discarded, since the stream has already dropped its start.
    reg  [8:0]  pay_wptr_q;
    reg  [15:0] pay_drops_q;
    reg         frame_written;
    reg         closing;
    reg         discard;

    wire        pay_full = (pay_wptr_q[8] != pay_rptr[8]) && (pay_wptr_q[7:0] == pay_rptr[7:0]);
    wire        word_ready = symbol_ready && word_complete && !flush && !discard;
    // A word that meets a pending closing word is dropped and counted. That takes a buffer
    // left full from the cut until the next frame's first word.
    wire        word_blocked = pay_full || closing;
    wire        pay_write = word_ready && !pay_clear && !word_blocked;
    wire        closing_write = closing && !pay_clear && !pay_full;
    wire        frame_cut = flush && frame_written && !pay_clear;
    wire        last_dropped = word_ready && last_word && pay_full && frame_written && !pay_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pay_wptr_q    <= 9'd0;
            frame_written <= 1'b0;
            closing       <= 1'b0;
            discard       <= 1'b0;
        end else begin
            if (pay_clear) begin
                pay_wptr_q <= 9'd0;
            end else if (pay_write || closing_write) begin
                pay_wptr_q <= pay_wptr_q + 9'd1;
            end

            if (pay_clear || session_end || flush) begin
                frame_written <= 1'b0;
            end else if (pay_write) begin
                frame_written <= 1'b1;
            end

            if (pay_clear || closing_write) begin
                closing <= 1'b0;
            end else if (frame_cut || last_dropped) begin
                closing <= 1'b1;
            end

            if (pay_clear && active && in_payload) begin
                discard <= 1'b1;
            end else if (res_valid && opens_session) begin
                discard <= 1'b0;
            end
        end
    end

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            pay_drops_q <= 16'd0;
        end else if (cap_clear) begin
            pay_drops_q <= 16'd0;
        end else if (word_ready && !pay_clear && word_blocked) begin
            pay_drops_q <= pay_drops_q + 16'd1;
        end
    end

    assign pay_wr_en = pay_write || closing_write;
    assign pay_wr_addr = pay_wptr_q[7:0];
    assign pay_wr_data = closing_write ? 32'd0 : {symbol_byte, word_low};
    assign pay_wr_last = closing_write || last_word;
    assign pay_wr_cut = closing_write;
    assign pay_wptr = pay_wptr_q;

    assign track_done = track_done_q;
    assign track_done_index = track_done_index_q;
    assign frame_done = frame_done_q;
    assign rec_drops = rec_drops_q;
    assign pay_drops = pay_drops_q;
    assign sfd_fails = sfd_fails_q;

endmodule
