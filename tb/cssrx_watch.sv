// Checks inside cssrx, bound into the design; built by the extra bench of signoff/cssrx.common.toml
`timescale 1ns / 1ps

// Every sg13g2_slgcp_1 of the design: the gated clock must not rise after a cycle in which
// the gate's own enable was low with scan_en low. The enable is sampled at the falling edge,
// where it is settled, so the check does not depend on the order of events at the rising edge.
// The ten lane group gates are told from the others by their place in the hierarchy.
// A gate must also close where its registers hold. Every enable but those of the sample FIFO's
// entries is made of event strobes that all fall while the unit waits, so each such gate must be
// seen closed with every port reset released at least once in a run. The entry gates follow the
// write pointer and stay open on an entry that takes no sample, so at most one of them may be
// open in a cycle.
module cssrx_gate_watch (
    input clock,
    input enable,
    input gated_clock,
    input scan_en
);

    import cssrx_tb_pkg::*;

    bit    idle = 1'b0;
    int    group = -1;
    int    entry = -1;
    int    open_entries;
    string place;

    // The place of the cell, without this check's own instance name
    initial begin
        place = $sformatf("%m");
        for (int n = place.len() - 1; n > 0; n--) begin
            if (place.getc(n) == ".") begin
                place = place.substr(0, n - 1);
                break;
            end
        end
        group = lane_group_at(place);
        entry = fifo_entry_at(place);
        if (group >= 0)
            lane_group_gates[group]++;
        else
            other_gates.push_back(place);
        if (entry < 0)
            gate_closed_cycles[place] = 0;
    end

    always @(negedge clock) begin
        idle = enable === 1'b0 && scan_en === 1'b0;
        if (entry >= 0)
            entry_gate_open[entry] = enable === 1'b1;
        else if (idle && cssrx_tb.rst_core_n && cssrx_tb.rst_adc_n && cssrx_tb.hresetn && cssrx_tb.rst_tx_n)
            gate_closed_cycles[place]++;
    end

    always @(posedge clock) begin
        if (idle) begin
            gate_idle_cycles++;
            if (group >= 0)
                lane_group_idle_cycles[group]++;
        end
        if (entry == 0 && scan_en === 1'b0) begin
            open_entries = 0;
            foreach (entry_gate_open[n])
                open_entries += int'(entry_gate_open[n]);
            if (open_entries > 1)
                $error("%0d entry gates of the sample FIFO are open in one cycle", open_entries);
        end
    end

    always @(posedge gated_clock) begin
        if (idle) begin
            gate_idle_edges++;
            if (group >= 0)
                $error("gated clock of lane group %0d rose after a cycle with its enable and scan_en low", group);
            else
                $error("gated clock rose after a cycle with its enable and scan_en low");
        end else begin
            gate_busy_edges++;
        end
    end

endmodule

// Slot finisher of the symbol stage: hand-overs come at least NUM_LANES/2 cycles apart, so
// the end of a session never meets a busy finisher, a finisher load or a completing slot.
module cssrx_finisher_watch #(
    parameter int SPACING = 20
) (
    input clk,
    input rst_n,
    input hand_over,
    input session_end,
    input busy,
    input finisher_load,
    input slot_complete
);

    import cssrx_tb_pkg::*;

    bit seen = 1'b0;
    int since = 0;

    initial finisher_watchers++;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen = 1'b0;
        end else begin
            since++;
            if (hand_over === 1'b1) begin
                hand_overs++;
                if (seen && since < SPACING)
                    $error("hand-over %0d cycles after the last one, expected at least %0d", since, SPACING);
                if (seen && since < closest_hand_over)
                    closest_hand_over = since;
                seen = 1'b1;
                since = 0;
            end
            if (session_end === 1'b1)
                session_ends++;
        end
    end

    session_end_alone: assert property (@(posedge clk) disable iff (!rst_n)
                                        session_end |-> !(busy || finisher_load || slot_complete))
        else $error("session_end with busy %b, finisher_load %b, slot_complete %b", busy, finisher_load,
                    slot_complete);

endmodule

// Present only where the design keeps the RTL hierarchy
module cssrx_hierarchy_mark;

    import cssrx_tb_pkg::*;

    initial hierarchy_marks++;

endmodule

bind mf_bank cssrx_hierarchy_mark u_hierarchy_mark ();

bind sg13g2_slgcp_1 cssrx_gate_watch u_gate_watch (
    .clock      (CLK),
    .enable     (GATE),
    .gated_clock(GCLK),
    .scan_en    (cssrx_tb.scan_en)
);

bind symbol_stage cssrx_finisher_watch #(
    .SPACING(NUM_LANES / 2)
) u_finisher_watch (
    .clk          (clk),
    .rst_n        (rst_n),
    .hand_over    (hand_over),
    .session_end  (session_end),
    .busy         (busy),
    .finisher_load(finisher_load),
    .slot_complete(slot_complete)
);
