// Curlew-CSSRX chirp spread-spectrum ranging receiver, top level.
// Samples cross from clk_adc into the core through the sample FIFO, are
// derotated and captured symbol by symbol into ping-pong buffers, correlated
// in the matched-filter bank, and feed acquisition and the symbol stage. The
// fabric side serves AHB-Lite, the record ring and the payload stream.
module cssrx #(
    parameter NUM_LANES = 40
) (
    input          clk_adc,
    input          rst_adc_n,
    input          adc_valid,
    input          adc_rate,
    input  [11:0]  adc_i,
    input  [11:0]  adc_q,

    input          clk_core_rng,
    input          clk_core_dat,
    input          rst_core_n,
    input          mode_data,

    input          clk_tx,
    input          rst_tx_n,
    input  [95:0]  tx_din,
    output [95:0]  tx_dout,

    input          hclk,
    input          hresetn,
    input          hsel,
    input  [15:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output         hreadyout,
    output         hresp,
    output [31:0]  hrdata,
    output         irq,

    output [31:0]  pay_data,
    output         pay_valid,
    output         pay_last,
    input          pay_ready,

    input          tck,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Clocks and resets
    wire clk_core;
    wire clk_adc_g;
    wire hclk_g;
    wire clk_tx_g;
    wire rst_core_s_n;
    wire rst_adc_s_n;
    wire rst_hclk_s_n;
    wire rst_tx_s_n;
    wire core_rate_raw;

    clock_ctrl u_clocks (
        .clk_core_rng (clk_core_rng),
        .clk_core_dat (clk_core_dat),
        .clk_adc      (clk_adc),
        .hclk         (hclk),
        .clk_tx       (clk_tx),
        .tck          (tck),
        .test_mode    (test_mode),
        .mode_data    (mode_data),
        .rst_core_n   (rst_core_n),
        .rst_adc_n    (rst_adc_n),
        .hresetn      (hresetn),
        .rst_tx_n     (rst_tx_n),
        .clk_core     (clk_core),
        .clk_adc_g    (clk_adc_g),
        .hclk_g       (hclk_g),
        .clk_tx_g     (clk_tx_g),
        .rst_core_s_n (rst_core_s_n),
        .rst_adc_s_n  (rst_adc_s_n),
        .rst_hclk_s_n (rst_hclk_s_n),
        .rst_tx_s_n   (rst_tx_s_n),
        .core_rate_raw(core_rate_raw)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'b0;

    // Configuration in the core domain
    wire        rx_en;
    wire        cap_clear;
    wire [23:0] freq_step;
    wire [3:0]  acq_rounds;
    wire [31:0] acq_threshold;
    wire [7:0]  sfd_pattern;
    wire [7:0]  payload_words;
    wire [7:0]  sfd_wait;

    // Sample FIFO
    wire        fifo_valid;
    wire        fifo_rate;
    wire [11:0] fifo_i;
    wire [11:0] fifo_q;
    wire        fe_clear;
    wire [15:0] overflow_count;

    adc_fifo u_adc_fifo (
        .clk_adc       (clk_adc_g),
        .rst_adc_n     (rst_adc_s_n),
        .adc_valid     (adc_valid),
        .adc_rate      (adc_rate),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .scan_en       (scan_en),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_s_n),
        .out_valid     (fifo_valid),
        .out_ready     (1'b1),
        .out_rate      (fifo_rate),
        .out_i         (fifo_i),
        .out_q         (fifo_q),
        .fe_clear      (fe_clear),
        .overflow_count(overflow_count)
    );

    wire flush = ~rx_en | fe_clear;

    // Derotator
    wire        rot_valid;
    wire        rot_rate;
    wire [11:0] rot_i;
    wire [11:0] rot_q;
    wire [11:0] rot_raw_i;
    wire [11:0] rot_raw_q;

    derotator u_derotator (
        .clk      (clk_core),
        .rst_n    (rst_core_s_n),
        .scan_en  (scan_en),
        .clear    (flush),
        .freq_step(freq_step),
        .in_valid (fifo_valid),
        .in_rate  (fifo_rate),
        .in_i     (fifo_i),
        .in_q     (fifo_q),
        .out_valid(rot_valid),
        .out_rate (rot_rate),
        .out_i    (rot_i),
        .out_q    (rot_q),
        .out_raw_i(rot_raw_i),
        .out_raw_q(rot_raw_q)
    );

    // Capture into the ping-pong buffers
    wire        skip_valid;
    wire [9:0]  skip_len;
    wire [7:0]  skip_after;
    wire [3:0]  buf_wr_en;
    wire [35:0] buf_wr_addr;
    wire [31:0] buf_wr_data;
    wire [3:0]  buf_rd_en;
    wire [35:0] buf_rd_addr;
    wire [127:0] buf_rd_q;
    wire        rel_valid;
    wire        rel_buf;
    wire [1:0]  rel_slot;
    wire        sym_valid;
    wire        sym_buf;
    wire        sym_mode;
    wire        sym_switched;
    wire        sym_aligned;
    wire [7:0]  sym_index;
    wire [31:0] sym_start;
    wire [31:0] cap_count;
    wire [31:0] cap_crc;
    wire        overrun;

    capture u_capture (
        .clk         (clk_core),
        .rst_n       (rst_core_s_n),
        .scan_en     (scan_en),
        .enable      (rx_en),
        .flush       (flush),
        .cap_clear   (cap_clear),
        .in_valid    (rot_valid),
        .in_rate     (rot_rate),
        .in_i        (rot_i),
        .in_q        (rot_q),
        .in_raw_i    (rot_raw_i),
        .in_raw_q    (rot_raw_q),
        .skip_valid  (skip_valid),
        .skip_len    (skip_len),
        .skip_after  (skip_after),
        .wr_en       (buf_wr_en),
        .wr_addr     (buf_wr_addr),
        .wr_data     (buf_wr_data),
        .rel_valid   (rel_valid),
        .rel_buf     (rel_buf),
        .rel_slot    (rel_slot),
        .sym_valid   (sym_valid),
        .sym_buf     (sym_buf),
        .sym_mode    (sym_mode),
        .sym_switched(sym_switched),
        .sym_aligned (sym_aligned),
        .sym_index   (sym_index),
        .sym_start   (sym_start),
        .cap_count   (cap_count),
        .cap_crc     (cap_crc),
        .overrun     (overrun)
    );

    sram_2p_512x32 sb_ping_even (
        .clk_a (clk_core),
        .a_en  (buf_wr_en[0]),
        .a_addr(buf_wr_addr[8:0]),
        .a_data(buf_wr_data),
        .clk_b (clk_core),
        .b_en  (buf_rd_en[0]),
        .b_addr(buf_rd_addr[8:0]),
        .b_q   (buf_rd_q[31:0])
    );

    sram_2p_512x32 sb_ping_odd (
        .clk_a (clk_core),
        .a_en  (buf_wr_en[1]),
        .a_addr(buf_wr_addr[17:9]),
        .a_data(buf_wr_data),
        .clk_b (clk_core),
        .b_en  (buf_rd_en[1]),
        .b_addr(buf_rd_addr[17:9]),
        .b_q   (buf_rd_q[63:32])
    );

    sram_2p_512x32 sb_pong_even (
        .clk_a (clk_core),
        .a_en  (buf_wr_en[2]),
        .a_addr(buf_wr_addr[26:18]),
        .a_data(buf_wr_data),
        .clk_b (clk_core),
        .b_en  (buf_rd_en[2]),
        .b_addr(buf_rd_addr[26:18]),
        .b_q   (buf_rd_q[95:64])
    );

    sram_2p_512x32 sb_pong_odd (
        .clk_a (clk_core),
        .a_en  (buf_wr_en[3]),
        .a_addr(buf_wr_addr[35:27]),
        .a_data(buf_wr_data),
        .clk_b (clk_core),
        .b_en  (buf_rd_en[3]),
        .b_addr(buf_rd_addr[35:27]),
        .b_q   (buf_rd_q[127:96])
    );

    // Matched-filter bank with its sample and coefficient feeds
    wire        rw_valid;
    wire [6:0]  rw_tap;
    wire [1:0]  rw_ref;
    wire [11:0] rw_data;
    wire        rw_ack;
    wire [6:0]  next_window;
    wire [3:0]  next_tag;
    wire        sym_start_pulse;
    wire [7:0]  start_index;
    wire        start_mode;
    wire        res_valid;
    wire        res_last;
    wire [1:0]  res_slot;
    wire [1:0]  res_ref;
    wire [4:0]  res_hyp;
    wire [25:0] res_re;
    wire [25:0] res_im;
    wire        res_mode;
    wire        res_switched;
    wire        res_aligned;
    wire [7:0]  res_index;
    wire [31:0] res_start;
    wire [6:0]  res_window;
    wire [3:0]  res_tag;
    wire [15:0] slot_cycles_max;

    wire         run_start;
    wire         run_buf;
    wire         run_mode;
    wire [9:0]   run_base;
    wire         preload_start;
    wire         preload_buf;
    wire [9:0]   preload_base;
    wire [23:0]  chain_sample;
    wire [23:0]  preload_sample;
    wire         tap_valid;
    wire         tap_first;
    wire         tap_pass;
    wire         tap_mode;
    wire [11:0]  coef_even;
    wire [11:0]  coef_odd;
    wire         rt_en;
    wire         rt_we;
    wire [7:0]   rt_addr;
    wire [47:0]  rt_din;
    wire [47:0]  rt_bm;
    wire [47:0]  rt_q;

    window_feed #(
        .NUM_LANES(NUM_LANES)
    ) u_window_feed (
        .clk           (clk_core),
        .rst_n         (rst_core_s_n),
        .scan_en       (scan_en),
        .flush         (flush),
        .run_start     (run_start),
        .run_buf       (run_buf),
        .run_mode      (run_mode),
        .run_base      (run_base),
        .preload_start (preload_start),
        .preload_buf   (preload_buf),
        .preload_base  (preload_base),
        .rd_en         (buf_rd_en),
        .rd_addr       (buf_rd_addr),
        .rd_q          (buf_rd_q),
        .chain_sample  (chain_sample),
        .preload_sample(preload_sample)
    );

    coef_feed u_coef_feed (
        .clk       (clk_core),
        .rst_n     (rst_core_s_n),
        .tap_valid (tap_valid),
        .tap_first (tap_first),
        .tap_pass  (tap_pass),
        .tap_mode  (tap_mode),
        .rw_valid  (rw_valid),
        .rw_tap    (rw_tap),
        .rw_ref    (rw_ref),
        .rw_data   (rw_data),
        .rw_ack    (rw_ack),
        .rt_en     (rt_en),
        .rt_we     (rt_we),
        .rt_addr   (rt_addr),
        .rt_din    (rt_din),
        .rt_bm     (rt_bm),
        .rt_q      (rt_q),
        .coef_even (coef_even),
        .coef_odd  (coef_odd)
    );

    sram_1p_256x48 ref_table (
        .clk (clk_core),
        .en  (rt_en),
        .we  (rt_we),
        .addr(rt_addr),
        .din (rt_din),
        .bm  (rt_bm),
        .q   (rt_q)
    );

    mf_bank #(
        .NUM_LANES(NUM_LANES)
    ) u_bank (
        .clk            (clk_core),
        .rst_n          (rst_core_s_n),
        .scan_en        (scan_en),
        .flush          (flush),
        .cap_clear      (cap_clear),
        .sym_valid      (sym_valid),
        .sym_buf        (sym_buf),
        .sym_mode       (sym_mode),
        .sym_switched   (sym_switched),
        .sym_aligned    (sym_aligned),
        .sym_index      (sym_index),
        .sym_start      (sym_start),
        .rel_valid      (rel_valid),
        .rel_buf        (rel_buf),
        .rel_slot       (rel_slot),
        .sym_start_pulse(sym_start_pulse),
        .start_index    (start_index),
        .start_mode     (start_mode),
        .next_window    (next_window),
        .next_tag       (next_tag),
        .run_start      (run_start),
        .run_buf        (run_buf),
        .run_mode       (run_mode),
        .run_base       (run_base),
        .preload_start  (preload_start),
        .preload_buf    (preload_buf),
        .preload_base   (preload_base),
        .chain_sample   (chain_sample),
        .preload_sample (preload_sample),
        .tap_valid      (tap_valid),
        .tap_first      (tap_first),
        .tap_pass       (tap_pass),
        .tap_mode       (tap_mode),
        .coef_even      (coef_even),
        .coef_odd       (coef_odd),
        .rw_valid       (rw_valid),
        .rw_ack         (rw_ack),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_slot       (res_slot),
        .res_ref        (res_ref),
        .res_hyp        (res_hyp),
        .res_re         (res_re),
        .res_im         (res_im),
        .res_mode       (res_mode),
        .res_switched   (res_switched),
        .res_aligned    (res_aligned),
        .res_index      (res_index),
        .res_start      (res_start),
        .res_window     (res_window),
        .res_tag        (res_tag),
        .slot_cycles_max(slot_cycles_max)
    );

    // Acquisition over the preamble
    wire [3:0]   acc_rd_en;
    wire [8:0]   acc_rd_addr;
    wire [127:0] acc_rd_q;
    wire [3:0]   acc_wr_en;
    wire [8:0]   acc_wr_addr;
    wire [31:0]  acc_wr_data;
    wire         track_done;
    wire [7:0]   track_done_index;
    wire [2:0]   rx_state;
    wire [17:0]  acq_peak;
    wire         acq_peak_valid;
    wire [31:0]  acq_peak_value;
    wire [15:0]  acq_fails;
    wire [7:0]   frame_pattern;
    wire [7:0]   frame_wait;
    wire [7:0]   frame_last_word;

    acquisition #(
        .NUM_LANES(NUM_LANES)
    ) u_acquisition (
        .clk            (clk_core),
        .rst_n          (rst_core_s_n),
        .scan_en        (scan_en),
        .enable         (rx_en),
        .flush          (flush),
        .cap_clear      (cap_clear),
        .acq_rounds     (acq_rounds),
        .acq_threshold  (acq_threshold),
        .sfd_pattern    (sfd_pattern),
        .payload_words  (payload_words),
        .sfd_wait       (sfd_wait),
        .sym_start_pulse(sym_start_pulse),
        .start_index    (start_index),
        .start_mode     (start_mode),
        .next_window    (next_window),
        .next_tag       (next_tag),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_slot       (res_slot),
        .res_ref        (res_ref),
        .res_hyp        (res_hyp),
        .res_re         (res_re),
        .res_im         (res_im),
        .res_mode       (res_mode),
        .res_switched   (res_switched),
        .res_aligned    (res_aligned),
        .res_index      (res_index),
        .res_start      (res_start),
        .res_window     (res_window),
        .res_tag        (res_tag),
        .acc_rd_en      (acc_rd_en),
        .acc_rd_addr    (acc_rd_addr),
        .acc_rd_q       (acc_rd_q),
        .acc_wr_en      (acc_wr_en),
        .acc_wr_addr    (acc_wr_addr),
        .acc_wr_data    (acc_wr_data),
        .skip_valid     (skip_valid),
        .skip_len       (skip_len),
        .skip_after     (skip_after),
        .track_done     (track_done),
        .track_done_index(track_done_index),
        .rx_state       (rx_state),
        .acq_peak       (acq_peak),
        .acq_peak_valid (acq_peak_valid),
        .acq_peak_value (acq_peak_value),
        .acq_fails      (acq_fails),
        .frame_pattern  (frame_pattern),
        .frame_wait     (frame_wait),
        .frame_last_word(frame_last_word)
    );

    sram_2p_512x32 acc_ref0 (
        .clk_a (clk_core),
        .a_en  (acc_wr_en[0]),
        .a_addr(acc_wr_addr),
        .a_data(acc_wr_data),
        .clk_b (clk_core),
        .b_en  (acc_rd_en[0]),
        .b_addr(acc_rd_addr),
        .b_q   (acc_rd_q[31:0])
    );

    sram_2p_512x32 acc_ref1 (
        .clk_a (clk_core),
        .a_en  (acc_wr_en[1]),
        .a_addr(acc_wr_addr),
        .a_data(acc_wr_data),
        .clk_b (clk_core),
        .b_en  (acc_rd_en[1]),
        .b_addr(acc_rd_addr),
        .b_q   (acc_rd_q[63:32])
    );

    sram_2p_512x32 acc_ref2 (
        .clk_a (clk_core),
        .a_en  (acc_wr_en[2]),
        .a_addr(acc_wr_addr),
        .a_data(acc_wr_data),
        .clk_b (clk_core),
        .b_en  (acc_rd_en[2]),
        .b_addr(acc_rd_addr),
        .b_q   (acc_rd_q[95:64])
    );

    sram_2p_512x32 acc_ref3 (
        .clk_a (clk_core),
        .a_en  (acc_wr_en[3]),
        .a_addr(acc_wr_addr),
        .a_data(acc_wr_data),
        .clk_b (clk_core),
        .b_en  (acc_rd_en[3]),
        .b_addr(acc_rd_addr),
        .b_q   (acc_rd_q[127:96])
    );

    // Demodulation, arrival time, records and payload
    wire        rec_wr_en;
    wire [8:0]  rec_wr_addr;
    wire [31:0] rec_wr_data;
    wire [7:0]  rec_wptr;
    wire [7:0]  rec_rptr_core;
    wire        rec_clear_core;
    wire        pay_wr_en;
    wire [7:0]  pay_wr_addr;
    wire [31:0] pay_wr_data;
    wire        pay_wr_last;
    wire        pay_wr_cut;
    wire [8:0]  pay_wptr;
    wire [8:0]  pay_rptr_core;
    wire        pay_clear_core;
    wire        frame_done;
    wire [15:0] rec_drops;
    wire [15:0] pay_drops;
    wire [15:0] sfd_fails;

    symbol_stage #(
        .NUM_LANES(NUM_LANES)
    ) u_symbol_stage (
        .clk          (clk_core),
        .rst_n        (rst_core_s_n),
        .scan_en      (scan_en),
        .flush        (flush),
        .cap_clear    (cap_clear),
        .frame_pattern  (frame_pattern),
        .frame_wait     (frame_wait),
        .frame_last_word(frame_last_word),
        .res_valid    (res_valid),
        .res_last     (res_last),
        .res_slot     (res_slot),
        .res_ref      (res_ref),
        .res_hyp      (res_hyp),
        .res_re       (res_re),
        .res_im       (res_im),
        .res_mode     (res_mode),
        .res_switched (res_switched),
        .res_aligned  (res_aligned),
        .res_index    (res_index),
        .res_start    (res_start),
        .res_window   (res_window),
        .res_tag      (res_tag),
        .track_done   (track_done),
        .track_done_index(track_done_index),
        .rec_wr_en    (rec_wr_en),
        .rec_wr_addr  (rec_wr_addr),
        .rec_wr_data  (rec_wr_data),
        .rec_wptr     (rec_wptr),
        .rec_rptr     (rec_rptr_core),
        .rec_clear    (rec_clear_core),
        .pay_wr_en    (pay_wr_en),
        .pay_wr_addr  (pay_wr_addr),
        .pay_wr_data  (pay_wr_data),
        .pay_wr_last  (pay_wr_last),
        .pay_wr_cut   (pay_wr_cut),
        .pay_wptr     (pay_wptr),
        .pay_rptr     (pay_rptr_core),
        .pay_clear    (pay_clear_core),
        .frame_done   (frame_done),
        .rec_drops    (rec_drops),
        .pay_drops    (pay_drops),
        .sfd_fails    (sfd_fails)
    );

    wire        rec_rd_en;
    wire [8:0]  rec_rd_addr;
    wire [31:0] rec_rd_q;
    wire        pay_rd_en;
    wire [7:0]  pay_rd_addr;
    wire [31:0] pay_rd_q;

    sram_2p_512x32 records (
        .clk_a (clk_core),
        .a_en  (rec_wr_en),
        .a_addr(rec_wr_addr),
        .a_data(rec_wr_data),
        .clk_b (hclk_g),
        .b_en  (rec_rd_en),
        .b_addr(rec_rd_addr),
        .b_q   (rec_rd_q)
    );

    sram_2p_256x32 payload (
        .clk_a (clk_core),
        .a_en  (pay_wr_en),
        .a_addr(pay_wr_addr),
        .a_data(pay_wr_data),
        .clk_b (hclk_g),
        .b_en  (pay_rd_en),
        .b_addr(pay_rd_addr),
        .b_q   (pay_rd_q)
    );

    // Fabric side
    hclk_side #(
        .NUM_LANES(NUM_LANES)
    ) u_hclk_side (
        .hclk           (hclk_g),
        .rst_n          (rst_hclk_s_n),
        .scan_en        (scan_en),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .irq            (irq),
        .pay_data       (pay_data),
        .pay_valid      (pay_valid),
        .pay_last       (pay_last),
        .pay_ready      (pay_ready),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_s_n),
        .rx_en          (rx_en),
        .cap_clear      (cap_clear),
        .freq_step      (freq_step),
        .acq_rounds     (acq_rounds),
        .acq_threshold  (acq_threshold),
        .sfd_pattern    (sfd_pattern),
        .payload_words  (payload_words),
        .sfd_wait       (sfd_wait),
        .core_rate_raw  (core_rate_raw),
        .rx_state       (rx_state),
        .overrun        (overrun),
        .cap_count      (cap_count),
        .cap_crc        (cap_crc),
        .overflow_count (overflow_count),
        .slot_cycles_max(slot_cycles_max),
        .acq_peak       (acq_peak),
        .acq_peak_valid (acq_peak_valid),
        .acq_peak_value (acq_peak_value),
        .acq_fails      (acq_fails),
        .sfd_fails      (sfd_fails),
        .rec_drops      (rec_drops),
        .pay_drops      (pay_drops),
        .frame_done     (frame_done),
        .rw_valid       (rw_valid),
        .rw_tap         (rw_tap),
        .rw_ref         (rw_ref),
        .rw_data        (rw_data),
        .rw_ack         (rw_ack),
        .rec_wptr       (rec_wptr),
        .rec_rptr_core  (rec_rptr_core),
        .rec_clear_core (rec_clear_core),
        .rec_rd_en      (rec_rd_en),
        .rec_rd_addr    (rec_rd_addr),
        .rec_rd_q       (rec_rd_q),
        .pay_wptr       (pay_wptr),
        .pay_wr_en      (pay_wr_en),
        .pay_wr_addr    (pay_wr_addr),
        .pay_wr_last    (pay_wr_last),
        .pay_wr_cut     (pay_wr_cut),
        .pay_rptr_core  (pay_rptr_core),
        .pay_clear_core (pay_clear_core),
        .pay_rd_en      (pay_rd_en),
        .pay_rd_addr    (pay_rd_addr),
        .pay_rd_q       (pay_rd_q)
    );

    // Transmit bus pass-through
    tx_pipe u_tx_pipe (
        .clk  (clk_tx_g),
        .rst_n(rst_tx_s_n),
        .din  (tx_din),
        .dout (tx_dout)
    );

endmodule
