// Fabric side of cssrx: AHB-Lite registers, record window, payload stream and
// the crossings of configuration, status, reference writes and ring pointers.
module hclk_side #(
    parameter NUM_LANES = 32
) (
    input         hclk,
    input         rst_n,
    input         scan_en,

    input         hsel,
    input  [15:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    input         hready,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,
    output        irq,

    output [31:0] pay_data,
    output        pay_valid,
    output        pay_last,
    input         pay_ready,

    input         clk_core,
    input         rst_core_n,

    // Configuration in the core
    output        rx_en,
    output        cap_clear,
    output [23:0] freq_step,
    output [3:0]  acq_rounds,
    output [31:0] acq_threshold,
    output [7:0]  sfd_pattern,
    output [7:0]  payload_words,
    output [7:0]  sfd_wait,

    // Status from the core
    input         core_rate_raw,
    input  [2:0]  rx_state,
    input         overrun,
    input  [31:0] cap_count,
    input  [31:0] cap_crc,
    input  [15:0] overflow_count,
    input  [15:0] slot_cycles_max,
    input  [17:0] acq_peak,
    input         acq_peak_valid,
    input  [31:0] acq_peak_value,
    input  [15:0] acq_fails,
    input  [15:0] sfd_fails,
    input  [15:0] rec_drops,
    input  [15:0] pay_drops,
    input         frame_done,

    // Reference table writes in the core
    output        rw_valid,
    output [6:0]  rw_tap,
    output [1:0]  rw_ref,
    output [11:0] rw_data,
    input         rw_ack,

    // Record ring
    input  [7:0]  rec_wptr,
    output [7:0]  rec_rptr_core,
    output        rec_clear_core,
    output        rec_rd_en,
    output [8:0]  rec_rd_addr,
    input  [31:0] rec_rd_q,

    // Payload buffer
    input  [8:0]  pay_wptr,
    input         pay_wr_en,
    input  [7:0]  pay_wr_addr,
    input         pay_wr_last,
    input         pay_wr_cut,
    output [8:0]  pay_rptr_core,
    output        pay_clear_core,
    output        pay_rd_en,
    output [7:0]  pay_rd_addr,
    input  [31:0] pay_rd_q
);

    // Configuration registers
    wire        cfg_rx_en;
    wire        cfg_clear;
    wire [23:0] cfg_freq_step;
    wire [3:0]  cfg_acq_rounds;
    wire [31:0] cfg_acq_threshold;
    wire [7:0]  cfg_sfd_pattern;
    wire [7:0]  cfg_payload_words;
    wire [7:0]  cfg_sfd_wait;

    // Status on hclk
    wire        core_rate;
    wire [2:0]  stat_rx_state;
    wire        stat_overrun;
    wire [31:0] stat_cap_count;
    wire [31:0] stat_cap_crc;
    wire [15:0] stat_fifo_overflows;
    wire [15:0] stat_slot_cycles;
    wire [8:0]  stat_peak_offset;
    wire [1:0]  stat_peak_ref;
    wire        stat_peak_valid;
    wire [31:0] stat_peak_value;
    wire [15:0] stat_acq_fails;
    wire [15:0] stat_sfd_fails;
    wire [15:0] stat_rec_drops;
    wire [15:0] stat_pay_drops;
    wire        frame_event;
    wire        error_event;

    // Reference writes, records and payload on hclk
    wire        ref_write;
    wire [6:0]  ref_tap;
    wire [1:0]  ref_sel;
    wire [11:0] ref_data;
    wire        ref_busy;
    wire [7:0]  rec_wptr_h;
    wire [7:0]  rec_rptr_h;
    wire        rec_clear_h;
    wire [8:0]  pay_wptr_h;
    wire [8:0]  pay_rptr_h;
    wire        pay_clear_h;
    wire [8:0]  pay_count;
    wire        pay_cut_event;
    wire        bridge_clear_h;
    wire        bridge_clear_c;

    ahb_regs u_regs (
        .hclk               (hclk),
        .rst_n              (rst_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .irq                (irq),
        .cfg_rx_en          (cfg_rx_en),
        .cfg_clear          (cfg_clear),
        .cfg_freq_step      (cfg_freq_step),
        .cfg_acq_rounds     (cfg_acq_rounds),
        .cfg_acq_threshold  (cfg_acq_threshold),
        .cfg_sfd_pattern    (cfg_sfd_pattern),
        .cfg_payload_words  (cfg_payload_words),
        .cfg_sfd_wait       (cfg_sfd_wait),
        .core_rate          (core_rate),
        .stat_rx_state      (stat_rx_state),
        .stat_overrun       (stat_overrun),
        .stat_cap_count     (stat_cap_count),
        .stat_cap_crc       (stat_cap_crc),
        .stat_fifo_overflows(stat_fifo_overflows),
        .stat_slot_cycles   (stat_slot_cycles),
        .stat_peak_offset   (stat_peak_offset),
        .stat_peak_ref      (stat_peak_ref),
        .stat_peak_valid    (stat_peak_valid),
        .stat_peak_value    (stat_peak_value),
        .stat_acq_fails     (stat_acq_fails),
        .stat_sfd_fails     (stat_sfd_fails),
        .stat_rec_drops     (stat_rec_drops),
        .stat_pay_drops     (stat_pay_drops),
        .frame_event        (frame_event),
        .error_event        (error_event),
        .ref_write          (ref_write),
        .ref_tap            (ref_tap),
        .ref_sel            (ref_sel),
        .ref_data           (ref_data),
        .ref_busy           (ref_busy),
        .rec_wptr           (rec_wptr_h),
        .rec_clear          (rec_clear_h),
        .rec_rptr           (rec_rptr_h),
        .rec_rd_en          (rec_rd_en),
        .rec_rd_addr        (rec_rd_addr),
        .rec_rd_q           (rec_rd_q),
        .pay_count          (pay_count),
        .pay_cut_event      (pay_cut_event)
    );

    // Core rate status
    sync_2ff u_sync_core_rate (
        .clk  (hclk),
        .rst_n(rst_n),
        .d    (core_rate_raw),
        .q    (core_rate)
    );

    // Configuration and status exchange
    cfg_bridge u_bridge (
        .hclk               (hclk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .clear_h            (bridge_clear_h),
        .cfg_rx_en          (cfg_rx_en),
        .cfg_clear          (cfg_clear),
        .cfg_freq_step      (cfg_freq_step),
        .cfg_acq_rounds     (cfg_acq_rounds),
        .cfg_acq_threshold  (cfg_acq_threshold),
        .cfg_sfd_pattern    (cfg_sfd_pattern),
        .cfg_payload_words  (cfg_payload_words),
        .cfg_sfd_wait       (cfg_sfd_wait),
        .stat_rx_state      (stat_rx_state),
        .stat_overrun       (stat_overrun),
        .stat_cap_count     (stat_cap_count),
        .stat_cap_crc       (stat_cap_crc),
        .stat_fifo_overflows(stat_fifo_overflows),
        .stat_slot_cycles   (stat_slot_cycles),
        .stat_peak_offset   (stat_peak_offset),
        .stat_peak_ref      (stat_peak_ref),
        .stat_peak_valid    (stat_peak_valid),
        .stat_peak_value    (stat_peak_value),
        .stat_acq_fails     (stat_acq_fails),
        .stat_sfd_fails     (stat_sfd_fails),
        .stat_rec_drops     (stat_rec_drops),
        .stat_pay_drops     (stat_pay_drops),
        .frame_event        (frame_event),
        .error_event        (error_event),
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .clear_c            (bridge_clear_c),
        .rx_en              (rx_en),
        .cap_clear          (cap_clear),
        .freq_step          (freq_step),
        .acq_rounds         (acq_rounds),
        .acq_threshold      (acq_threshold),
        .sfd_pattern        (sfd_pattern),
        .payload_words      (payload_words),
        .sfd_wait           (sfd_wait),
        .rx_state           (rx_state),
        .overrun            (overrun),
        .cap_count          (cap_count),
        .cap_crc            (cap_crc),
        .overflow_count     (overflow_count),
        .slot_cycles_max    (slot_cycles_max),
        .peak_offset        (acq_peak[8:0]),
        .peak_ref           (acq_peak[17:16]),
        .peak_valid         (acq_peak_valid),
        .peak_value         (acq_peak_value),
        .acq_fails          (acq_fails),
        .sfd_fails          (sfd_fails),
        .rec_drops          (rec_drops),
        .pay_drops          (pay_drops),
        .frame_done         (frame_done)
    );

    // Reference table writes
    ref_write_bridge u_ref_write (
        .hclk      (hclk),
        .rst_n     (rst_n),
        .clear_h   (bridge_clear_h),
        .write     (ref_write),
        .write_tap (ref_tap),
        .write_ref (ref_sel),
        .write_data(ref_data),
        .busy      (ref_busy),
        .clk_core  (clk_core),
        .rst_core_n(rst_core_n),
        .clear_c   (bridge_clear_c),
        .rw_valid  (rw_valid),
        .rw_tap    (rw_tap),
        .rw_ref    (rw_ref),
        .rw_data   (rw_data),
        .rw_ack    (rw_ack)
    );

    // Record ring pointers
    ring_ptr_cdc #(
        .AW(7)
    ) u_rec_ptr (
        .clk_w  (clk_core),
        .rst_w_n(rst_core_n),
        .wptr   (rec_wptr),
        .rptr_w (rec_rptr_core),
        .clear_w(rec_clear_core),
        .clk_r  (hclk),
        .rst_r_n(rst_n),
        .rptr   (rec_rptr_h),
        .wptr_r (rec_wptr_h),
        .clear_r(rec_clear_h)
    );

    // Payload ring pointers and stream
    ring_ptr_cdc #(
        .AW(8)
    ) u_pay_ptr (
        .clk_w  (clk_core),
        .rst_w_n(rst_core_n),
        .wptr   (pay_wptr),
        .rptr_w (pay_rptr_core),
        .clear_w(pay_clear_core),
        .clk_r  (hclk),
        .rst_r_n(rst_n),
        .rptr   (pay_rptr_h),
        .wptr_r (pay_wptr_h),
        .clear_r(pay_clear_h)
    );

    payload_stream u_payload (
        .hclk       (hclk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .clear      (pay_clear_h),
        .wptr       (pay_wptr_h),
        .rptr       (pay_rptr_h),
        .count      (pay_count),
        .cut_taken  (pay_cut_event),
        .pay_rd_en  (pay_rd_en),
        .pay_rd_addr(pay_rd_addr),
        .pay_rd_q   (pay_rd_q),
        .pay_data   (pay_data),
        .pay_valid  (pay_valid),
        .pay_last   (pay_last),
        .pay_ready  (pay_ready),
        .clk_core   (clk_core),
        .pay_wr_en  (pay_wr_en),
        .pay_wr_addr(pay_wr_addr),
        .pay_wr_last(pay_wr_last),
        .pay_wr_cut (pay_wr_cut)
    );

endmodule
