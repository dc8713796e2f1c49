// Register map and sample arithmetic shared by the cssrx testbench
`timescale 1ns / 1ps
package cssrx_tb_pkg;

    // Register offsets
    localparam logic [15:0] REG_ID             = 16'h000;
    localparam logic [15:0] REG_CTRL           = 16'h004;
    localparam logic [15:0] REG_STATUS         = 16'h008;
    localparam logic [15:0] REG_FREQ_STEP      = 16'h00C;
    localparam logic [15:0] REG_ACQ_ROUNDS     = 16'h010;
    localparam logic [15:0] REG_ACQ_THRESHOLD  = 16'h014;
    localparam logic [15:0] REG_FRAME_CFG      = 16'h018;
    localparam logic [15:0] REG_IRQ_STATUS     = 16'h01C;
    localparam logic [15:0] REG_IRQ_ENABLE     = 16'h020;
    localparam logic [15:0] REG_CAP_COUNT      = 16'h024;
    localparam logic [15:0] REG_CAP_CRC        = 16'h028;
    localparam logic [15:0] REG_FIFO_OVERFLOWS = 16'h02C;
    localparam logic [15:0] REG_SLOT_CYCLES    = 16'h030;
    localparam logic [15:0] REG_ACQ_PEAK       = 16'h034;
    localparam logic [15:0] REG_ACQ_PEAK_VALUE = 16'h038;
    localparam logic [15:0] REG_RX_FAILS       = 16'h03C;
    localparam logic [15:0] REG_REC_STATUS     = 16'h040;
    localparam logic [15:0] REG_REC_RELEASE    = 16'h044;
    localparam logic [15:0] REG_PAY_STATUS     = 16'h048;
    localparam logic [15:0] REF_TABLE_BASE     = 16'h1000;
    localparam logic [15:0] RECORD_BASE        = 16'h800;

    localparam int REGISTER_COUNT = 19;

    // CTRL, STATUS and IRQ fields
    localparam logic [31:0] CTRL_RX_EN       = 32'h1;
    localparam logic [31:0] CTRL_CLEAR       = 32'h2;
    localparam logic [31:0] STATUS_CORE_RATE = 32'h01;
    localparam logic [31:0] STATUS_OVERRUN   = 32'h10;
    localparam logic [31:0] STATUS_REF_BUSY  = 32'h20;
    localparam logic [31:0] IRQ_FRAME_DONE   = 32'h1;
    localparam logic [31:0] IRQ_RECORD       = 32'h2;
    localparam logic [31:0] IRQ_ERROR        = 32'h4;
    localparam logic [31:0] IRQ_PAY_CUT      = 32'h8;

    // Reset value, readable bits and writable bits of each register
    function automatic logic [15:0] register_offset(int n);
        return 16'(4 * n);
    endfunction

    function automatic logic [31:0] reset_value(logic [15:0] offset);
        case (offset)
            REG_ID:            return 32'h43535258;
            REG_ACQ_ROUNDS:    return 32'h4;
            REG_ACQ_THRESHOLD: return 32'h00100000;
            REG_FRAME_CFG:     return 32'h002004E4;
            REG_CAP_CRC:       return 32'hFFFFFFFF;
            default:           return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] writable_mask(logic [15:0] offset);
        case (offset)
            REG_CTRL:          return 32'h00000001;
            REG_FREQ_STEP:     return 32'h00FFFFFF;
            REG_ACQ_ROUNDS:    return 32'h0000000F;
            REG_ACQ_THRESHOLD: return 32'hFFFFFFFF;
            REG_FRAME_CFG:     return 32'h00FFFFFF;
            REG_IRQ_ENABLE:    return 32'h0000000F;
            default:           return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] readable_mask(logic [15:0] offset);
        case (offset)
            REG_ID:             return 32'hFFFFFFFF;
            REG_STATUS:         return 32'h0000003F;
            REG_IRQ_STATUS:     return 32'h0000000F;
            REG_CAP_COUNT:      return 32'hFFFFFFFF;
            REG_CAP_CRC:        return 32'hFFFFFFFF;
            REG_FIFO_OVERFLOWS: return 32'h0000FFFF;
            REG_SLOT_CYCLES:    return 32'h0000FFFF;
            REG_ACQ_PEAK:       return 32'h8003_01FF;
            REG_ACQ_PEAK_VALUE: return 32'hFFFFFFFF;
            REG_RX_FAILS:       return 32'hFFFFFFFF;
            REG_REC_STATUS:     return 32'hFFFFFFFF;
            REG_REC_RELEASE:    return 32'h0;
            REG_PAY_STATUS:     return 32'hFFFF_01FF;
            default:            return writable_mask(offset);
        endcase
    endfunction

    function automatic string register_name(logic [15:0] offset);
        case (offset)
            REG_ID:             return "ID";
            REG_CTRL:           return "CTRL";
            REG_STATUS:         return "STATUS";
            REG_FREQ_STEP:      return "FREQ_STEP";
            REG_ACQ_ROUNDS:     return "ACQ_ROUNDS";
            REG_ACQ_THRESHOLD:  return "ACQ_THRESHOLD";
            REG_FRAME_CFG:      return "FRAME_CFG";
            REG_IRQ_STATUS:     return "IRQ_STATUS";
            REG_IRQ_ENABLE:     return "IRQ_ENABLE";
            REG_CAP_COUNT:      return "CAP_COUNT";
            REG_CAP_CRC:        return "CAP_CRC";
            REG_FIFO_OVERFLOWS: return "FIFO_OVERFLOWS";
            REG_SLOT_CYCLES:    return "SLOT_CYCLES";
            REG_ACQ_PEAK:       return "ACQ_PEAK";
            REG_ACQ_PEAK_VALUE: return "ACQ_PEAK_VALUE";
            REG_RX_FAILS:       return "RX_FAILS";
            REG_REC_STATUS:     return "REC_STATUS";
            REG_REC_RELEASE:    return "REC_RELEASE";
            REG_PAY_STATUS:     return "PAY_STATUS";
            default:            return $sformatf("0x%03h", offset);
        endcase
    endfunction

    // Counts kept by the checks of cssrx_watch.sv
    localparam int LANE_GROUPS = 10;
    int lane_group_gates [int];
    longint lane_group_idle_cycles [int];
    string other_gates [$];
    longint gate_idle_cycles = 0;
    longint gate_idle_edges = 0;
    longint gate_busy_edges = 0;
    longint gate_closed_cycles [string];
    bit entry_gate_open [int];
    int hierarchy_marks = 0;
    int finisher_watchers = 0;
    int hand_overs = 0;
    int session_ends = 0;
    int closest_hand_over = 1_000_000;

    // Lane group of a clock gate cell from its instance path, or -1 for any other gate. A lane
    // group gate is at dut.u_bank.g_group[N].u_cg.u_cell, which reads the same with the RTL
    // hierarchy and in the flat netlist, where the part below dut is one escaped name.
    function automatic int lane_group_at(string path);
        return index_at(path, ".dut.u_bank.g_group[", "].u_cg.u_cell");
    endfunction

    // Sample FIFO entry of a clock gate cell, or -1
    function automatic int fifo_entry_at(string path);
        return index_at(path, ".dut.u_adc_fifo.g_entry[", "].u_cg.u_cell");
    endfunction

    // The number N of a path that ends in prefix N suffix, or -1
    function automatic int index_at(string path, string prefix, string suffix);
        int    at;
        int    number;
        byte   character;
        for (int n = 0; n + prefix.len() <= path.len(); n++) begin
            if (path.substr(n, n + prefix.len() - 1) != prefix)
                continue;
            at = n + prefix.len();
            number = 0;
            while (at < path.len()) begin
                character = path.getc(at);
                if (character < "0" || character > "9")
                    break;
                number = 10 * number + int'(character - "0");
                at++;
            end
            if (at > n + prefix.len() && at + suffix.len() == path.len() && path.substr(at, path.len() - 1) == suffix)
                return number;
        end
        return -1;
    endfunction

    // Capture CRC, reflected CRC-32 without final inversion, one sample of 24 bits
    function automatic logic [31:0] crc_sample(logic [31:0] crc, logic [23:0] sample);
        /* verilator no_inline_task */
        for (int b = 0; b < 24; b++) begin
            if ((crc[0] ^ sample[b]) == 1'b1)
                crc = (crc >> 1) ^ 32'hEDB88320;
            else
                crc = crc >> 1;
        end
        return crc;
    endfunction

endpackage
