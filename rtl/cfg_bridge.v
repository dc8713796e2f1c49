// Configuration and status exchange between the fabric and the core.
// Each time the core has answered the current request level, the fabric side
// loads a shadow of its configuration and flips the request, and the core
// copies the shadow, snapshots its status in the same cycle and flips its
// answer. Both edges of the four-phase handshake carry an exchange, so the
// fabric side gets a new snapshot every four or five hclk cycles. A reset of
// either side restarts the handshake through xdom_clear, and the core holds
// the reset configuration until the next exchange.
module cfg_bridge (
    input         hclk,
    input         rst_n,
    input         scan_en,
    output        clear_h,

    // Configuration registers on hclk
    input         cfg_rx_en,
    input         cfg_clear,
    input  [23:0] cfg_freq_step,
    input  [3:0]  cfg_acq_rounds,
    input  [31:0] cfg_acq_threshold,
    input  [7:0]  cfg_sfd_pattern,
    input  [7:0]  cfg_payload_words,
    input  [7:0]  cfg_sfd_wait,

    // Status as seen on hclk
    output reg [2:0]  stat_rx_state,
    output reg        stat_overrun,
    output reg [31:0] stat_cap_count,
    output reg [31:0] stat_cap_crc,
    output reg [15:0] stat_fifo_overflows,
    output reg [15:0] stat_slot_cycles,
    output reg [8:0]  stat_peak_offset,
    output reg [1:0]  stat_peak_ref,
    output reg        stat_peak_valid,
    output reg [31:0] stat_peak_value,
    output reg [15:0] stat_acq_fails,
    output reg [15:0] stat_sfd_fails,
    output reg [15:0] stat_rec_drops,
    output reg [15:0] stat_pay_drops,
    output            frame_event,
    output            error_event,

    input         clk_core,
    input         rst_core_n,
    output        clear_c,

    // Configuration in the core
    output reg        rx_en,
    output reg        cap_clear,
    output reg [23:0] freq_step,
    output reg [3:0]  acq_rounds,
    output reg [31:0] acq_threshold,
    output reg [7:0]  sfd_pattern,
    output reg [7:0]  payload_words,
    output reg [7:0]  sfd_wait,

    // Status in the core
    input  [2:0]  rx_state,
    input         overrun,
    input  [31:0] cap_count,
    input  [31:0] cap_crc,
    input  [15:0] overflow_count,
    input  [15:0] slot_cycles_max,
    input  [8:0]  peak_offset,
    input  [1:0]  peak_ref,
    input         peak_valid,
    input  [31:0] peak_value,
    input  [15:0] acq_fails,
    input  [15:0] sfd_fails,
    input  [15:0] rec_drops,
    input  [15:0] pay_drops,
    input         frame_done
);

    // Reset handshake
    xdom_clear u_clear (
        .clk_a  (hclk),
        .rst_a_n(rst_n),
        .clear_a(clear_h),
        .clk_b  (clk_core),
        .rst_b_n(rst_core_n),
        .clear_b(clear_c)
    );

    // Handshake levels
    reg  request_h;
    reg  answer_c;
    wire request_c;
    wire answer_h;

    sync_2ff u_sync_request (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (request_h),
        .q    (request_c)
    );

    sync_2ff u_sync_answer (
        .clk  (hclk),
        .rst_n(rst_n),
        .d    (answer_c),
        .q    (answer_h)
    );

    // Answer one flop later
    // A core reset drops the answer and raises the reset handshake's request at once. The
    // answer passes one flop more than that request, so clear_h is always up before the
    // dropped answer could open a turn and take the held snapshot a second time.
    reg  answer_late;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            answer_late <= 1'b0;
        end else begin
            answer_late <= answer_h;
        end
    end

    // Fabric side turn
    // A turn comes each time the core has answered the current request level. The first
    // turn after a clear only sends the shadow, because no snapshot of this handshake exists.
    reg  shadow_sent;
    wire turn = ~clear_h & (request_h == answer_late);
    wire take = turn & shadow_sent;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            request_h <= 1'b0;
            shadow_sent <= 1'b0;
        end else if (clear_h) begin
            request_h <= 1'b0;
            shadow_sent <= 1'b0;
        end else if (turn) begin
            request_h <= ~request_h;
            shadow_sent <= 1'b1;
        end
    end

    // CLEAR waiting for the next shadow
    reg clear_pending;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
        end else if (turn) begin
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= clear_pending | cfg_clear;
        end
    end

    // Configuration shadow
    // The shadow has no reset. A reset of the fabric side must not change it while the core
    // may be copying it, and the core copies it only after a turn has loaded it.
    reg        shadow_rx_en;
    reg        shadow_clear;
    reg [23:0] shadow_freq_step;
    reg [3:0]  shadow_acq_rounds;
    reg [31:0] shadow_acq_threshold;
    reg [7:0]  shadow_sfd_pattern;
    reg [7:0]  shadow_payload_words;
    reg [7:0]  shadow_sfd_wait;
    wire       shadow_clk;

    clk_gate u_shadow_cg (
        .clk        (hclk),
        .enable     (turn),
        .test_enable(scan_en),
        .gclk       (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_rx_en <= cfg_rx_en;
        shadow_clear <= clear_pending | cfg_clear;
        shadow_freq_step <= cfg_freq_step;
        shadow_acq_rounds <= cfg_acq_rounds;
        shadow_acq_threshold <= cfg_acq_threshold;
        shadow_sfd_pattern <= cfg_sfd_pattern;
        shadow_payload_words <= cfg_payload_words;
        shadow_sfd_wait <= cfg_sfd_wait;
    end

    // Core side answer
    // A new request level starts a load one cycle later, so that the wide copy and snapshot
    // enables come straight from a register.
    reg  load_c;
    wire respond = ~clear_c & ~load_c & (request_c != answer_c);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            load_c <= 1'b0;
            answer_c <= 1'b0;
            cap_clear <= 1'b0;
        end else if (clear_c) begin
            load_c <= 1'b0;
            answer_c <= 1'b0;
            cap_clear <= 1'b0;
        end else begin
            load_c <= respond;
            cap_clear <= load_c & shadow_clear;
            if (load_c) begin
                answer_c <= request_c;
            end
        end
    end

    // Configuration copy
    // No clock gate here, because clear_c rises with the asynchronous core reset and would
    // reach a gate's enable in the middle of a cycle.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rx_en <= 1'b0;
            freq_step <= 24'd0;
            acq_rounds <= 4'd4;
            acq_threshold <= 32'h0010_0000;
            sfd_pattern <= 8'hE4;
            payload_words <= 8'h04;
            sfd_wait <= 8'h20;
        end else if (clear_c) begin
            rx_en <= 1'b0;
            freq_step <= 24'd0;
            acq_rounds <= 4'd4;
            acq_threshold <= 32'h0010_0000;
            sfd_pattern <= 8'hE4;
            payload_words <= 8'h04;
            sfd_wait <= 8'h20;
        end else if (load_c) begin
            rx_en <= shadow_rx_en;
            freq_step <= shadow_freq_step;
            acq_rounds <= shadow_acq_rounds;
            acq_threshold <= shadow_acq_threshold;
            sfd_pattern <= shadow_sfd_pattern;
            payload_words <= shadow_payload_words;
            sfd_wait <= shadow_sfd_wait;
        end
    end

    // Overflow count since CLEAR
    // The base register stays on the free clock: a gate for 16 flops saves under 0.1 mW and its
    // short branch left the flops with the least phase margin of the tree.
    reg [15:0] overflow_base;
    reg [15:0] fifo_overflows;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            overflow_base <= 16'd0;
            fifo_overflows <= 16'd0;
        end else begin
            if (cap_clear) begin
                overflow_base <= overflow_count;
            end
            fifo_overflows <= overflow_count - overflow_base;
        end
    end

    // Frame completions since the last snapshot
    // Frame completions and changes of the error counts travel in the snapshot, so that a
    // reset of either side cannot raise a false interrupt.
    reg frame_seen;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_seen <= 1'b0;
        end else begin
            frame_seen <= (frame_seen | frame_done) & ~load_c;
        end
    end

    // Status snapshot
    // The snapshot has no reset, for the same reason as the shadow: the fabric side may be
    // copying it when the core reset falls. Until the first snapshot after a core reset, the
    // error counts are compared with their reset values.
    reg        snap_valid;
    reg [2:0]  snap_rx_state;
    reg        snap_overrun;
    reg [31:0] snap_cap_count;
    reg [31:0] snap_cap_crc;
    reg [15:0] snap_fifo_overflows;
    reg [15:0] snap_slot_cycles;
    reg [8:0]  snap_peak_offset;
    reg [1:0]  snap_peak_ref;
    reg        snap_peak_valid;
    reg [31:0] snap_peak_value;
    reg [15:0] snap_acq_fails;
    reg [15:0] snap_sfd_fails;
    reg [15:0] snap_rec_drops;
    reg [15:0] snap_pay_drops;
    reg        snap_frame;
    reg        snap_error;

    wire error_change = snap_valid ? ((overrun != snap_overrun)
                                    | (fifo_overflows != snap_fifo_overflows)
                                    | (acq_fails != snap_acq_fails)
                                    | (sfd_fails != snap_sfd_fails)
                                    | (rec_drops != snap_rec_drops)
                                    | (pay_drops != snap_pay_drops))
                                   : (overrun
                                    | (fifo_overflows != 16'd0)
                                    | (acq_fails != 16'd0)
                                    | (sfd_fails != 16'd0)
                                    | (rec_drops != 16'd0)
                                    | (pay_drops != 16'd0));

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            snap_valid <= 1'b0;
        end else if (load_c) begin
            snap_valid <= 1'b1;
        end
    end

    wire snap_clk;

    clk_gate u_snap_cg (
        .clk        (clk_core),
        .enable     (load_c),
        .test_enable(scan_en),
        .gclk       (snap_clk)
    );

    always @(posedge snap_clk) begin
        snap_rx_state <= rx_state;
        snap_overrun <= overrun;
        snap_cap_count <= cap_count;
        snap_cap_crc <= cap_crc;
        snap_fifo_overflows <= fifo_overflows;
        snap_slot_cycles <= slot_cycles_max;
        snap_peak_offset <= peak_offset;
        snap_peak_ref <= peak_ref;
        snap_peak_valid <= peak_valid;
        snap_peak_value <= peak_value;
        snap_acq_fails <= acq_fails;
        snap_sfd_fails <= sfd_fails;
        snap_rec_drops <= rec_drops;
        snap_pay_drops <= pay_drops;
        snap_frame <= frame_seen | frame_done;
        snap_error <= error_change;
    end

    // Status copy on hclk
    reg  taken;
    reg  frame_flag;
    reg  error_flag;
    wire stat_clk;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else begin
            taken <= take;
        end
    end

    clk_gate u_stat_cg (
        .clk        (hclk),
        .enable     (take),
        .test_enable(scan_en),
        .gclk       (stat_clk)
    );

    always @(posedge stat_clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_rx_state <= 3'd0;
            stat_overrun <= 1'b0;
            stat_cap_count <= 32'd0;
            stat_cap_crc <= 32'hFFFF_FFFF;
            stat_fifo_overflows <= 16'd0;
            stat_slot_cycles <= 16'd0;
            stat_peak_offset <= 9'd0;
            stat_peak_ref <= 2'd0;
            stat_peak_valid <= 1'b0;
            stat_peak_value <= 32'd0;
            stat_acq_fails <= 16'd0;
            stat_sfd_fails <= 16'd0;
            stat_rec_drops <= 16'd0;
            stat_pay_drops <= 16'd0;
            frame_flag <= 1'b0;
            error_flag <= 1'b0;
        end else begin
            stat_rx_state <= snap_rx_state;
            stat_overrun <= snap_overrun;
            stat_cap_count <= snap_cap_count;
            stat_cap_crc <= snap_cap_crc;
            stat_fifo_overflows <= snap_fifo_overflows;
            stat_slot_cycles <= snap_slot_cycles;
            stat_peak_offset <= snap_peak_offset;
            stat_peak_ref <= snap_peak_ref;
            stat_peak_valid <= snap_peak_valid;
            stat_peak_value <= snap_peak_value;
            stat_acq_fails <= snap_acq_fails;
            stat_sfd_fails <= snap_sfd_fails;
            stat_rec_drops <= snap_rec_drops;
            stat_pay_drops <= snap_pay_drops;
            frame_flag <= snap_frame;
            error_flag <= snap_error;
        end
    end

    assign frame_event = taken & frame_flag;
    assign error_event = taken & error_flag;

endmodule
