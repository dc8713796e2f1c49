// Capture writes each symbol of derotated samples into the ping or pong
// buffer in turn, and the first 79 samples of the next symbol (39 in data
// mode) into both buffers, before it hands the symbol to the bank. Symbol
// time runs on a grid of 384 positions of 1/64 MHz, and a data-rate sample
// counts two. A skip request leaves a gap of unstored positions after a
// given symbol, and every sample taken enters the count and the CRC.
module capture (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         enable,
    input         flush,
    input         cap_clear,
    input         in_valid,
    input         in_rate,
    input  [11:0] in_i,
    input  [11:0] in_q,
    input  [11:0] in_raw_i,
    input  [11:0] in_raw_q,
    input         skip_valid,
    input  [9:0]  skip_len,
    input  [7:0]  skip_after,
    output [3:0]  wr_en,
    output [35:0] wr_addr,
    output [31:0] wr_data,
    input         rel_valid,
    input         rel_buf,
    input  [1:0]  rel_slot,
    output        sym_valid,
    output        sym_buf,
    output        sym_mode,
    output        sym_switched,
    output        sym_aligned,
    output [7:0]  sym_index,
    output [31:0] sym_start,
    output [31:0] cap_count,
    output [31:0] cap_crc,
    output        overrun
);

    localparam [9:0]  SYMBOL_POSITIONS = 10'd384;
    localparam [31:0] CRC_POLYNOMIAL   = 32'hEDB88320;

    wire take;
    wire store;
    wire enable_rise;
    reg  enable_q;

    assign take        = in_valid & enable;
    assign store       = in_valid & ~flush;
    assign enable_rise = enable & ~enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
        end else begin
            enable_q <= enable;
        end
    end

    // Register clocks
    // The sample clock runs with each sample from the derotator, the symbol
    // clock at the few events of a symbol: its first and last sample, a
    // hand-over, a release and a skip request. Every register keeps its own
    // enable behind the gate.
    // Flush opens a gate only while enable_q is set. After the receiver has
    // been off for a cycle the registers hold their flush values already,
    // and a core reset, which raises flush at once, cannot then open a gate
    // in the middle of a cycle.
    // The gates also open in the cycle after an edge with the reset low.
    // Silicon needs no clock to reset a flop, but simulation does when the
    // reset is low from time zero and never falls.
    reg  in_reset_q;
    wire clk_sample;
    wire clk_symbol;
    wire flush_open;
    wire sample_open;
    wire symbol_open;
    wire symbol_event;
    wire handover;

    always @(posedge clk) begin
        in_reset_q <= ~rst_n;
    end

    assign flush_open  = flush & enable_q;
    assign sample_open = in_valid | enable_rise | cap_clear | flush_open | in_reset_q;
    assign symbol_open = symbol_event | handover | rel_valid | skip_valid | flush_open | in_reset_q;

    clk_gate u_cg_sample (
        .clk        (clk),
        .enable     (sample_open),
        .test_enable(scan_en),
        .gclk       (clk_sample)
    );

    clk_gate u_cg_symbol (
        .clk        (clk),
        .enable     (symbol_open),
        .test_enable(scan_en),
        .gclk       (clk_symbol)
    );

    // Sample count, CRC and position
    // The CRC register holds the complement, so that the start value
    // 0xFFFFFFFF is a reset to zero. The kit has no flop with an
    // asynchronous set outside the scan cells.
    reg  [31:0] count_q;
    reg  [31:0] crc_inverted_q;
    reg  [31:0] position_q;
    wire [31:0] crc_base;
    wire [31:0] crc_next;
    wire [1:0]  advance;

    // A sample that meets CLEAR is the first one counted after it
    assign crc_base = cap_clear ? 32'hFFFFFFFF : ~crc_inverted_q;
    assign crc_next = crc_update(crc_base, {in_raw_q, in_raw_i});
    assign advance  = in_rate ? 2'd2 : 2'd1;

    always @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            count_q        <= 32'd0;
            crc_inverted_q <= 32'd0;
        end else if (enable_rise) begin
            count_q        <= 32'd0;
            crc_inverted_q <= 32'd0;
        end else if (take) begin
            count_q        <= (cap_clear ? 32'd0 : count_q) + 32'd1;
            crc_inverted_q <= ~crc_next;
        end else if (cap_clear) begin
            count_q        <= 32'd0;
            crc_inverted_q <= 32'd0;
        end
    end

    always @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            position_q <= 32'd0;
        end else if (enable_rise) begin
            position_q <= 32'd0;
        end else if (take) begin
            position_q <= position_q + {30'd0, advance};
        end
    end

    function [31:0] crc_update;
        input [31:0] crc;
        input [23:0] sample;
        integer      b;
        reg   [31:0] value;
        begin
            value = crc;
            for (b = 0; b < 24; b = b + 1) begin
                value = (value >> 1) ^ ((value[0] ^ sample[b]) ? CRC_POLYNOMIAL : 32'd0);
            end
            crc_update = value;
        end
    endfunction

    // Symbol and skip regions
    // A region ends with the sample that reaches its last position. The
    // overshoot of a data-rate sample carries into the next region, so
    // symbols stay on the 384-position grid.
    reg         skipping_q;
    reg  [9:0]  remaining_q;
    reg  [8:0]  sample_index_q;
    reg         buffer_q;
    reg  [7:0]  index_q;
    reg         mode_q;
    reg         switched_q;
    reg         aligned_q;
    reg  [31:0] start_q;
    reg         skip_pending_q;
    reg  [9:0]  skip_len_q;
    reg  [7:0]  skip_after_q;
    wire        region_end;
    wire        excess;
    wire        first_sample;
    wire        symbol_mode;
    wire        symbol_switched;
    wire        skip_now;
    wire        skip_empty;

    assign region_end      = ({8'd0, advance} >= remaining_q);
    assign excess          = advance[1] & remaining_q[0];
    assign first_sample    = (sample_index_q == 9'd0);
    assign symbol_mode     = first_sample ? in_rate : mode_q;
    assign symbol_switched = ~first_sample & (switched_q | (in_rate != mode_q));

    // A request for a symbol that has already ended applies to the one in
    // progress, so the skip is due once the index has reached its symbol
    assign skip_now = skip_pending_q & ((index_q - skip_after_q) < 8'd128);

    // A skip no longer than the overshoot leaves no sample to skip
    assign skip_empty = (skip_len_q <= {9'd0, excess});

    // The symbol handed over, held from its end to the next one
    reg        sym_valid_q;
    reg        sym_buf_q;
    reg        sym_mode_q;
    reg        sym_switched_q;
    reg        sym_aligned_q;
    reg [7:0]  sym_index_q;
    reg [31:0] sym_start_q;

    // Overlap of the previous symbol
    reg        overlap_q;
    reg [9:0]  overlap_index_q;
    wire [8:0] overlap_last;

    assign overlap_last = sym_mode_q ? 9'd38 : 9'd78;
    assign handover     = store & ~skipping_q & overlap_q & (sample_index_q == overlap_last);
    assign symbol_event = store & ~skipping_q & (first_sample | region_end);

    always @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            skipping_q      <= 1'b0;
            remaining_q     <= SYMBOL_POSITIONS;
            sample_index_q  <= 9'd0;
            buffer_q        <= 1'b0;
            index_q         <= 8'd0;
            mode_q          <= 1'b0;
            switched_q      <= 1'b0;
            aligned_q       <= 1'b0;
            overlap_q       <= 1'b0;
            overlap_index_q <= 10'd0;
        end else if (flush) begin
            skipping_q     <= 1'b0;
            remaining_q    <= SYMBOL_POSITIONS;
            sample_index_q <= 9'd0;
            buffer_q       <= 1'b0;
            index_q        <= 8'd0;
            switched_q     <= 1'b0;
            aligned_q      <= 1'b0;
            overlap_q      <= 1'b0;
        end else if (store) begin
            if (skipping_q) begin
                if (region_end) begin
                    skipping_q  <= 1'b0;
                    aligned_q   <= 1'b1;
                    remaining_q <= SYMBOL_POSITIONS - {9'd0, excess};
                end else begin
                    remaining_q <= remaining_q - {8'd0, advance};
                end
            end else begin
                mode_q     <= symbol_mode;
                switched_q <= symbol_switched;

                if (overlap_q) begin
                    overlap_index_q <= overlap_index_q + 10'd1;
                end
                if (handover) begin
                    overlap_q <= 1'b0;
                end

                if (region_end) begin
                    overlap_q       <= 1'b1;
                    overlap_index_q <= {1'b0, sample_index_q} + 10'd1;
                    sample_index_q  <= 9'd0;
                    buffer_q        <= ~buffer_q;
                    index_q         <= index_q + 8'd1;
                    if (skip_now & skip_empty) begin
                        aligned_q   <= 1'b1;
                        remaining_q <= SYMBOL_POSITIONS - {9'd0, excess} + skip_len_q;
                    end else if (skip_now) begin
                        skipping_q  <= 1'b1;
                        aligned_q   <= 1'b0;
                        remaining_q <= skip_len_q - {9'd0, excess};
                    end else begin
                        aligned_q   <= 1'b0;
                        remaining_q <= SYMBOL_POSITIONS - {9'd0, excess};
                    end
                end else begin
                    sample_index_q <= sample_index_q + 9'd1;
                    remaining_q    <= remaining_q - {8'd0, advance};
                end
            end
        end
    end

    // The symbol handed over
    always @(posedge clk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            start_q        <= 32'd0;
            sym_buf_q      <= 1'b0;
            sym_mode_q     <= 1'b0;
            sym_switched_q <= 1'b0;
            sym_aligned_q  <= 1'b0;
            sym_index_q    <= 8'd0;
            sym_start_q    <= 32'd0;
        end else if (store & ~skipping_q) begin
            if (first_sample) begin
                start_q <= position_q;
            end
            if (region_end) begin
                sym_buf_q      <= buffer_q;
                sym_mode_q     <= symbol_mode;
                sym_switched_q <= symbol_switched;
                sym_aligned_q  <= aligned_q;
                sym_index_q    <= index_q;
                sym_start_q    <= first_sample ? position_q : start_q;
            end
        end
    end

    // Skip request
    always @(posedge clk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            skip_pending_q <= 1'b0;
            skip_len_q     <= 10'd0;
            skip_after_q   <= 8'd0;
        end else if (flush) begin
            skip_pending_q <= 1'b0;
        end else if (skip_valid) begin
            skip_pending_q <= 1'b1;
            skip_len_q     <= skip_len;
            skip_after_q   <= skip_after;
        end else if (store & ~skipping_q & region_end & skip_now) begin
            skip_pending_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid_q <= 1'b0;
        end else begin
            sym_valid_q <= handover;
        end
    end

    // Buffer writes
    // The current symbol's sample goes to its own buffer, and during the
    // overlap also to the previous symbol's buffer, behind that symbol.
    wire       write_current;
    wire       write_overlap;
    wire [3:0] current_hit;
    wire [3:0] overlap_hit;
    reg  [3:0] wr_en_q;
    reg  [31:0] wr_data_q;
    wire [8:0] wr_addr_q [0:3];

    assign write_current = store & ~skipping_q;
    assign write_overlap = write_current & overlap_q;
    assign current_hit   = write_current ? (4'b0001 << {buffer_q, sample_index_q[0]}) : 4'd0;
    assign overlap_hit   = write_overlap ? (4'b0001 << {~buffer_q, overlap_index_q[0]}) : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en_q <= 4'd0;
        end else begin
            wr_en_q <= current_hit | overlap_hit;
        end
    end

    always @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            wr_data_q <= 32'd0;
        end else if (write_current) begin
            wr_data_q <= {8'd0, in_q, in_i};
        end
    end

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sram
            reg [8:0] addr_q;

            // Each address register stays on the free clock, since a gate for 9 flops saves
            // little and its short branch could not be given back the lag that the gate takes.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    addr_q <= 9'd0;
                end else if (current_hit[g]) begin
                    addr_q <= {1'b0, sample_index_q[8:1]};
                end else if (overlap_hit[g]) begin
                    addr_q <= overlap_index_q[9:1];
                end
            end

            assign wr_addr_q[g] = addr_q;
        end
    endgenerate

    assign wr_en   = wr_en_q;
    assign wr_addr = {wr_addr_q[3], wr_addr_q[2], wr_addr_q[1], wr_addr_q[0]};
    assign wr_data = wr_data_q;

    // Buffer regions
    // Region s < 4 is slot s of the symbol handed over, region 4 the rest.
    // A write into a region that the bank has not released sets OVERRUN.
    reg  [4:0] busy_q [0:1];
    reg  [1:0] buffer_mode_q;
    wire [2:0] current_region;
    wire [2:0] overlap_region;
    wire       current_busy;
    wire       overlap_busy;
    reg        overrun_q;

    assign current_region = region_of({1'b0, sample_index_q}, buffer_mode_q[buffer_q]);
    assign overlap_region = region_of(overlap_index_q, buffer_mode_q[~buffer_q]);
    assign current_busy   = busy_q[buffer_q][current_region];
    assign overlap_busy   = busy_q[~buffer_q][overlap_region];

    function [2:0] region_of;
        input [9:0] sample;
        input       data_mode;
        reg   [9:0] slot;
        begin
            slot = data_mode ? 10'd48 : 10'd96;
            if (sample < slot) begin
                region_of = 3'd0;
            end else if (sample < 2 * slot) begin
                region_of = 3'd1;
            end else if (sample < 3 * slot) begin
                region_of = 3'd2;
            end else if (sample < 4 * slot) begin
                region_of = 3'd3;
            end else begin
                region_of = 3'd4;
            end
        end
    endfunction

    wire [1:0] handover_hit;
    wire [1:0] release_hit;
    wire [4:0] release_mask;

    assign handover_hit = handover ? (2'b01 << sym_buf_q) : 2'd0;
    assign release_hit  = rel_valid ? (2'b01 << rel_buf) : 2'd0;
    assign release_mask = (rel_slot == 2'd3) ? 5'b11000 : (5'b00001 << rel_slot);

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_buffer
            always @(posedge clk_symbol or negedge rst_n) begin
                if (!rst_n) begin
                    busy_q[g]        <= 5'd0;
                    buffer_mode_q[g] <= 1'b0;
                end else if (flush) begin
                    busy_q[g] <= 5'd0;
                end else if (handover_hit[g]) begin
                    busy_q[g]        <= 5'b11111;
                    buffer_mode_q[g] <= sym_mode_q;
                end else if (release_hit[g]) begin
                    busy_q[g] <= busy_q[g] & ~release_mask;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_q <= 1'b0;
        end else if (cap_clear) begin
            overrun_q <= 1'b0;
        end else if ((write_current & current_busy) | (write_overlap & overlap_busy)) begin
            overrun_q <= 1'b1;
        end
    end

    assign sym_valid    = sym_valid_q;
    assign sym_buf      = sym_buf_q;
    assign sym_mode     = sym_mode_q;
    assign sym_switched = sym_switched_q;
    assign sym_aligned  = sym_aligned_q;
    assign sym_index    = sym_index_q;
    assign sym_start    = sym_start_q;
    assign cap_count    = count_q;
    assign cap_crc      = ~crc_inverted_q;
    assign overrun      = overrun_q;

endmodule
