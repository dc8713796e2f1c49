// Phase check of clk_core at the clock points of clock_points.svh, and the bench's error count
// Point 0 is the mux output and the others are leaves of the clk_core tree, as the runner
// picked them. A zero-width pulse fires both edge blocks in one time step and shows as a
// phase of 0 ns.
// Edges fall on whole picoseconds, so a phase is compared half a picosecond below the limit, which
// keeps the rounding of the subtraction from failing a phase of exactly 3.8 ns.

localparam realtime PHASE_LIMIT  = 3.8;
localparam int      MAX_MESSAGES = 30;

// Errors of the whole bench, the first 30 shown
int errors = 0;

function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
        $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == MAX_MESSAGES)
        $display("[%0.3f ns] further errors are counted but not shown", $realtime);
endfunction

// Phases
bit      phase_armed = 1'b0;
realtime min_high [CLOCK_POINTS] = '{default: 1.0e9};
realtime min_low [CLOCK_POINTS] = '{default: 1.0e9};
realtime max_high [CLOCK_POINTS] = '{default: 0.0};
realtime max_low [CLOCK_POINTS] = '{default: 0.0};
realtime min_high_at [CLOCK_POINTS] = '{default: 0.0};
realtime min_low_at [CLOCK_POINTS] = '{default: 0.0};
int      high_phases [CLOCK_POINTS] = '{default: 0};
int      low_phases [CLOCK_POINTS] = '{default: 0};
int      short_phases = 0;
int      unknown_clock = 0;

for (genvar p = 0; p < CLOCK_POINTS; p++) begin : g_point
    realtime last_rise = -1.0;
    realtime last_fall = -1.0;

    always @(posedge clock_point[p]) begin
        if (phase_armed && clock_point[p] === 1'b1 && last_fall >= 0.0) begin
            realtime length;
            length = $realtime - last_fall;
            low_phases[p]++;
            if (length < min_low[p]) begin
                min_low[p] = length;
                min_low_at[p] = $realtime;
            end
            if (length > max_low[p])
                max_low[p] = length;
            if (length < PHASE_LIMIT - 0.0005) begin
                short_phases++;
                fail($sformatf("clk_core low phase of %0.3f ns at %s ended here", length,
                               clock_point_name[p]));
            end
        end
        if (clock_point[p] === 1'b1)
            last_rise = $realtime;
    end

    always @(negedge clock_point[p]) begin
        if (phase_armed && clock_point[p] === 1'b0 && last_rise >= 0.0) begin
            realtime length;
            length = $realtime - last_rise;
            high_phases[p]++;
            if (length < min_high[p]) begin
                min_high[p] = length;
                min_high_at[p] = $realtime;
            end
            if (length > max_high[p])
                max_high[p] = length;
            if (length < PHASE_LIMIT - 0.0005) begin
                short_phases++;
                fail($sformatf("clk_core high phase of %0.3f ns at %s ended here", length,
                               clock_point_name[p]));
            end
        end
        if (clock_point[p] === 1'b0)
            last_fall = $realtime;
    end

    always @(clock_point[p]) begin
        if (phase_armed && clock_point[p] !== 1'b0 && clock_point[p] !== 1'b1) begin
            unknown_clock++;
            fail($sformatf("clk_core is unknown at %s", clock_point_name[p]));
        end
    end
end

// Shortest phases over the leaves, and every point's own figures
task automatic report_clock_points();
    int high_at;
    int low_at;
    high_at = 0;
    low_at = 0;
    for (int p = 1; p < CLOCK_POINTS; p++) begin
        if (high_at == 0 || min_high[p] < min_high[high_at])
            high_at = p;
        if (low_at == 0 || min_low[p] < min_low[low_at])
            low_at = p;
        $display("POINT %s high phases %0d, shortest %0.3f ns; low phases %0d, shortest %0.3f ns",
                 clock_point_name[p], high_phases[p], min_high[p], low_phases[p], min_low[p]);
    end
    if (CLOCK_POINTS > 1) begin
        $write("FIGURE clk_core leaves %0d, shortest high %0.3f ns at %s (%0.3f ns), ", CLOCK_POINTS - 1,
               min_high[high_at], clock_point_name[high_at], min_high_at[high_at]);
        $display("shortest low %0.3f ns at %s (%0.3f ns)", min_low[low_at], clock_point_name[low_at],
                 min_low_at[low_at]);
    end
endtask
