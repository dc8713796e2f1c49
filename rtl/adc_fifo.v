// Sample FIFO from clk_adc into the core, 16 entries of {rate, q, i} in
// flops with Gray pointers, after the radar FPGA CDC asynchronous FIFO note.
// Each side is reset by its own domain only (radar FPGA commit history, Fix
// CDC reset domain bug), and a reset of either side empties the FIFO through
// the xdom_clear handshake, in which the running side clears its pointer
// synchronously. Samples offered to a full FIFO are dropped and counted.
module adc_fifo (
    input         clk_adc,
    input         rst_adc_n,
    input         adc_valid,
    input         adc_rate,
    input  [11:0] adc_i,
    input  [11:0] adc_q,
    input         scan_en,
    input         clk_core,
    input         rst_core_n,
    output        out_valid,
    input         out_ready,
    output        out_rate,
    output [11:0] out_i,
    output [11:0] out_q,
    output        fe_clear,
    output [15:0] overflow_count
);

    wire clear_adc;
    wire clear_core;

    xdom_clear u_xdom_clear (
        .clk_a  (clk_adc),
        .rst_a_n(rst_adc_n),
        .clear_a(clear_adc),
        .clk_b  (clk_core),
        .rst_b_n(rst_core_n),
        .clear_b(clear_core)
    );

    assign fe_clear = clear_core;

    // Pointers
    reg  [4:0]  wr_bin_q;
    reg  [4:0]  wr_gray_q;
    reg  [4:0]  rd_bin_q;
    reg  [4:0]  rd_gray_q;

    // Write side
    reg  [24:0] entry_q [0:15];
    reg  [15:0] overflow_bin_q;
    reg  [15:0] overflow_gray_q;
    wire [4:0]  rd_gray_at_adc;
    wire        full;
    wire        write;
    wire        drop;
    wire [4:0]  wr_bin_next;
    wire [15:0] overflow_bin_next;

    // Full when the write pointer leads by 16, top two Gray bits inverted
    assign full              = (wr_gray_q == {~rd_gray_at_adc[4:3], rd_gray_at_adc[2:0]});
    assign write             = adc_valid & ~full & ~clear_adc;
    assign drop              = adc_valid & full & ~clear_adc;
    assign wr_bin_next       = wr_bin_q + 5'd1;
    assign overflow_bin_next = overflow_bin_q + 16'd1;

    // No reset on the entries. The core may still read an entry after an
    // adc reset until it sees the clear, and must get the sample written
    // there.
    // Each entry has a gate of its own, open while the write pointer is on
    // it. The enable leaves out adc_valid, which is a port and not a
    // register, and takes ~clear_adc, so that an adc reset closes the gates
    // at once rather than opening entry 0 in the middle of a cycle.
    genvar e;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            wire entry_clk;

            clk_gate u_cg (
                .clk        (clk_adc),
                .enable     ((wr_bin_q[3:0] == e) & ~clear_adc),
                .test_enable(scan_en),
                .gclk       (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (write & (wr_bin_q[3:0] == e)) begin
                    entry_q[e] <= {adc_rate, adc_q, adc_i};
                end
            end
        end
    endgenerate

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            wr_bin_q  <= 5'd0;
            wr_gray_q <= 5'd0;
        end else if (clear_adc) begin
            wr_bin_q  <= 5'd0;
            wr_gray_q <= 5'd0;
        end else if (write) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Overflow counter, left alone by the handshake
    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            overflow_bin_q  <= 16'd0;
            overflow_gray_q <= 16'd0;
        end else if (drop) begin
            overflow_bin_q  <= overflow_bin_next;
            overflow_gray_q <= overflow_bin_next ^ (overflow_bin_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH(5)
    ) u_sync_rd_gray (
        .clk  (clk_adc),
        .rst_n(rst_adc_n),
        .d    (rd_gray_q),
        .q    (rd_gray_at_adc)
    );

    // Read side
    reg  [4:0]  wr_gray_core_q;
    wire [4:0]  wr_gray_sync;
    wire        empty;
    wire        read;
    wire [4:0]  rd_bin_next;

    sync_2ff #(
        .WIDTH(5)
    ) u_sync_wr_gray (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (wr_gray_q),
        .q    (wr_gray_sync)
    );

    // One more stage on the write pointer. An adc reset moves the pointer
    // to zero in one step, which the synchronizer may catch half done, and
    // the extra stage lets the clear request arrive first.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wr_gray_core_q <= 5'd0;
        end else begin
            wr_gray_core_q <= wr_gray_sync;
        end
    end

    assign empty       = (rd_gray_q == wr_gray_core_q);
    assign out_valid   = ~empty & ~clear_core;
    assign read        = out_valid & out_ready;
    assign rd_bin_next = rd_bin_q + 5'd1;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rd_bin_q  <= 5'd0;
            rd_gray_q <= 5'd0;
        end else if (clear_core) begin
            rd_bin_q  <= 5'd0;
            rd_gray_q <= 5'd0;
        end else if (read) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // Read across the clock boundary. An entry is not written again before
    // the read pointer has left it, so the data is stable when used.
    // The read goes through a copy of the whole array. Read by index alone,
    // the entries are taken for one memory with a write port on each entry's
    // clock, which the sign-off's prover cannot model. The copy keeps them as
    // registers, with the same names in synthesis.
    wire [24:0] entry_view [0:15];

    assign entry_view               = entry_q;
    assign {out_rate, out_q, out_i} = entry_view[rd_bin_q[3:0]];

    // Overflow count in the core. It adds up the increments of the adc
    // counter and ignores its changes while in clear, so an adc reset
    // leaves the count alone and a core reset restarts it from zero.
    wire [15:0] overflow_gray_core;
    reg  [15:0] overflow_seen_q;
    reg  [15:0] overflow_last_q;
    reg  [15:0] overflow_count_q;
    wire [15:0] overflow_seen_next;

    sync_2ff #(
        .WIDTH(16)
    ) u_sync_overflow (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (overflow_gray_q),
        .q    (overflow_gray_core)
    );

    // Gray to binary
    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_gray_bit
            assign overflow_seen_next[g] = ^overflow_gray_core[15:g];
        end
    endgenerate

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            overflow_seen_q  <= 16'd0;
            overflow_last_q  <= 16'd0;
            overflow_count_q <= 16'd0;
        end else begin
            overflow_seen_q <= overflow_seen_next;
            overflow_last_q <= overflow_seen_q;
            if (!clear_core) begin
                overflow_count_q <= overflow_count_q + overflow_seen_q - overflow_last_q;
            end
        end
    end

    assign overflow_count = overflow_count_q;

endmodule
