// AHB-Lite slave with the register file, the interrupt and the record window.
// The address phase is registered and registers are read or written in the
// data phase with no wait state. A record read starts the records read port
// from the address phase and waits one cycle for the captured data. Table
// writes are posted, and a second one waits while the first is applied.
module ahb_regs (
    input             hclk,
    input             rst_n,

    input             hsel,
    input      [15:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [31:0] hwdata,
    input             hready,
    output            hreadyout,
    output            hresp,
    output reg [31:0] hrdata,
    output            irq,

    // Configuration
    output reg        cfg_rx_en,
    output            cfg_clear,
    output reg [23:0] cfg_freq_step,
    output reg [3:0]  cfg_acq_rounds,
    output reg [31:0] cfg_acq_threshold,
    output reg [7:0]  cfg_sfd_pattern,
    output reg [7:0]  cfg_payload_words,
    output reg [7:0]  cfg_sfd_wait,

    // Status
    input             core_rate,
    input      [2:0]  stat_rx_state,
    input             stat_overrun,
    input      [31:0] stat_cap_count,
    input      [31:0] stat_cap_crc,
    input      [15:0] stat_fifo_overflows,
    input      [15:0] stat_slot_cycles,
    input      [8:0]  stat_peak_offset,
    input      [1:0]  stat_peak_ref,
    input             stat_peak_valid,
    input      [31:0] stat_peak_value,
    input      [15:0] stat_acq_fails,
    input      [15:0] stat_sfd_fails,
    input      [15:0] stat_rec_drops,
    input      [15:0] stat_pay_drops,
    input             frame_event,
    input             error_event,

    // Reference table writes
    output            ref_write,
    output     [6:0]  ref_tap,
    output     [1:0]  ref_sel,
    output     [11:0] ref_data,
    input             ref_busy,

    // Record ring
    input      [7:0]  rec_wptr,
    input             rec_clear,
    output reg [7:0]  rec_rptr,
    output            rec_rd_en,
    output     [8:0]  rec_rd_addr,
    input      [31:0] rec_rd_q,

    // Payload buffer
    input      [8:0]  pay_count,
    input             pay_cut_event
);

    localparam [31:0] BLOCK_ID = 32'h4353_5258;

    // Address phase
    wire transfer = hsel & hready & htrans[1];
    wire word = hsize == 3'b010;
    wire record_area = haddr[15:11] == 5'b00001;

    assign rec_rd_en = transfer & word & ~hwrite & record_area;
    assign rec_rd_addr = haddr[10:2];

    // Data phase
    // A transfer other than a word gets the two-cycle ERROR response
    reg [15:2] data_addr;
    reg        data_write;
    reg        read_wait;
    reg        error_first;
    reg        error_second;

    always @(posedge hclk) begin
        if (hready) begin
            data_addr <= haddr[15:2];
        end
    end

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            data_write <= 1'b0;
            read_wait <= 1'b0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end else begin
            error_second <= error_first;
            if (hready) begin
                data_write <= transfer & word & hwrite;
                read_wait <= transfer & word & ~hwrite & record_area;
                error_first <= transfer & ~word;
            end else begin
                read_wait <= 1'b0;
                error_first <= 1'b0;
            end
        end
    end

    // Decode of the data phase address
    wire       data_page = data_addr[15:12] == 4'd0;
    wire       data_records = data_page & data_addr[11];
    wire       data_registers = data_page & (data_addr[11:7] == 5'd0);
    wire [4:0] data_index = data_addr[6:2];

    // Reference table, 320 words from 0x1000
    wire [8:0] table_word = data_addr[10:2];
    wire       data_table = (data_addr[15:12] == 4'd1) & ~data_addr[11] & (table_word < 9'd320);

    wire ref_stall = data_write & data_table & ref_busy;

    assign hreadyout = ~(read_wait | error_first | ref_stall);
    assign hresp = error_first | error_second;

    // Register writes
    wire write_enable = data_write & hready;
    wire write_registers = write_enable & data_registers;

    assign ref_write = write_enable & data_table & ~ref_busy;
    assign ref_tap = table_word[8:2];
    assign ref_sel = table_word[1:0];
    assign ref_data = hwdata[11:0];

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rx_en <= 1'b0;
            cfg_freq_step <= 24'd0;
            cfg_acq_rounds <= 4'd4;
            cfg_acq_threshold <= 32'h0010_0000;
            cfg_sfd_pattern <= 8'hE4;
            cfg_payload_words <= 8'h04;
            cfg_sfd_wait <= 8'h20;
        end else if (write_registers) begin
            case (data_index)
                5'd1: cfg_rx_en <= hwdata[0];
                5'd3: cfg_freq_step <= hwdata[23:0];
                5'd4: cfg_acq_rounds <= hwdata[3:0];
                5'd5: cfg_acq_threshold <= hwdata;
                5'd6: begin
                    cfg_sfd_pattern <= hwdata[7:0];
                    cfg_payload_words <= hwdata[15:8];
                    cfg_sfd_wait <= hwdata[23:16];
                end
                default: begin
                end
            endcase
        end
    end

    assign cfg_clear = write_registers & (data_index == 5'd1) & hwdata[1];

    // Interrupt
    reg  [3:0] irq_status;
    reg  [3:0] irq_enable;
    reg  [7:0] rec_wptr_seen;
    wire       record_event = ~rec_clear & (rec_wptr != rec_wptr_seen);
    wire [3:0] irq_clear = (write_registers & (data_index == 5'd7)) ? hwdata[3:0] : 4'b0000;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'b0000;
            irq_enable <= 4'b0000;
            rec_wptr_seen <= 8'd0;
        end else begin
            rec_wptr_seen <= rec_wptr;
            irq_status <= (irq_status & ~irq_clear) | {pay_cut_event, error_event, record_event, frame_event};
            if (write_registers & (data_index == 5'd8)) begin
                irq_enable <= hwdata[3:0];
            end
        end
    end

    assign irq = |(irq_status & irq_enable);

    // Record release
    wire release_record = write_registers & (data_index == 5'd17);

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            rec_rptr <= 8'd0;
        end else if (rec_clear) begin
            rec_rptr <= 8'd0;
        end else if (release_record & (rec_rptr != rec_wptr)) begin
            rec_rptr <= rec_rptr + 8'd1;
        end
    end

    // Read data
    reg [31:0] register_data;

    always @(*) begin
        case (data_index)
            5'd0:    register_data = BLOCK_ID;
            5'd1:    register_data = {31'd0, cfg_rx_en};
            5'd2:    register_data = {26'd0, ref_busy, stat_overrun, stat_rx_state, core_rate};
            5'd3:    register_data = {8'd0, cfg_freq_step};
            5'd4:    register_data = {28'd0, cfg_acq_rounds};
            5'd5:    register_data = cfg_acq_threshold;
            5'd6:    register_data = {8'd0, cfg_sfd_wait, cfg_payload_words, cfg_sfd_pattern};
            5'd7:    register_data = {28'd0, irq_status};
            5'd8:    register_data = {28'd0, irq_enable};
            5'd9:    register_data = stat_cap_count;
            5'd10:   register_data = stat_cap_crc;
            5'd11:   register_data = {16'd0, stat_fifo_overflows};
            5'd12:   register_data = {16'd0, stat_slot_cycles};
            5'd13:   register_data = {stat_peak_valid, 13'd0, stat_peak_ref, 7'd0, stat_peak_offset};
            5'd14:   register_data = stat_peak_value;
            5'd15:   register_data = {stat_sfd_fails, stat_acq_fails};
            5'd16:   register_data = {stat_rec_drops, rec_rptr, rec_wptr};
            5'd18:   register_data = {stat_pay_drops, 7'd0, pay_count};
            default: register_data = 32'd0;
        endcase
    end

    always @(*) begin
        if (data_records) begin
            hrdata = rec_rd_q;
        end else if (data_registers) begin
            hrdata = register_data;
        end else begin
            hrdata = 32'd0;
        end
    end

endmodule
