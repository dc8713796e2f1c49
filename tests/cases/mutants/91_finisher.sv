// Slot finisher facts for the proof of mutant 91, bound into the unmutated symbol_stage
module finisher_facts (
    input       clk,
    input       rst_n,
    input       session_end,
    input       busy,
    input       finisher_load,
    input       slot_complete,
    input [3:0] step,
    input [2:0] divide_count,
    input       divide_done
);

    // Reset in the first cycle
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (!rst_n);

    // Each step of the proof is a rising edge, where a clock gate's latch holds what it took
    // while the clock was low, so the latches stay transparent between steps.
    always @*
        assume (!clk);

    // The testbench asserts this in every run (cssrx_finisher_watch in tb/cssrx_watch.sv)
`ifndef WITHOUT_SPACING
    always @*
        if (session_end)
            assume (!(busy || finisher_load || slot_complete));
`endif

    // Schedule of one slot: load, three steps to the divider start, six quotient bits,
    // divide_done at step 10 and slot_complete at step 11
    always @* begin
        if (!busy)
            assert (step == 4'd0 && divide_count == 3'd0 && !divide_done && !slot_complete);
        else if (step >= 4'd1 && step <= 4'd3)
            assert (divide_count == 3'd0 && !divide_done && !slot_complete);
        else if (step >= 4'd4 && step <= 4'd9)
            assert ({1'b0, divide_count} == 4'd10 - step && !divide_done && !slot_complete);
        else if (step == 4'd10)
            assert (divide_count == 3'd0 && divide_done && !slot_complete);
        else
            assert (step == 4'd11 && divide_count == 3'd0 && !divide_done && slot_complete);
    end

    always @*
        cover (session_end);

endmodule

bind symbol_stage finisher_facts u_finisher_facts (
    .clk          (clk),
    .rst_n        (rst_n),
    .session_end  (session_end),
    .busy         (busy),
    .finisher_load(finisher_load),
    .slot_complete(slot_complete),
    .step         (step),
    .divide_count (u_divider.count),
    .divide_done  (divide_done)
);
