// Core clock inputs
// Each core input can stretch one low phase by a random slip, which moves its phase against
// the other input and against mode_data without ever shortening a phase.
realtime rng_slip = 0.0;
realtime dat_slip = 0.0;

initial begin
    realtime slip;
    #(random_ns(0.0, 2.0 * CORE_RNG_HALF));
    forever begin
        clk_core_rng = 1'b1;
        #(CORE_RNG_HALF);
        clk_core_rng = 1'b0;
        slip = rng_slip;
        rng_slip = 0.0;
        #(CORE_RNG_HALF + slip);
    end
end

initial begin
    realtime slip;
    #(random_ns(0.0, 2.0 * CORE_DAT_HALF));
    forever begin
        clk_core_dat = 1'b1;
        #(CORE_DAT_HALF);
        clk_core_dat = 1'b0;
        slip = dat_slip;
        dat_slip = 0.0;
        #(CORE_DAT_HALF + slip);
    end
end

// A mode change: each core input slips once, then mode_data moves 0 to 15.4 ns later
int      mode_changes = 0;
realtime mode_time = 0.0;

task automatic slip_core_clocks();
    rng_slip = random_ns(0.0, 2.0 * CORE_RNG_HALF);
    dat_slip = random_ns(0.0, 2.0 * CORE_DAT_HALF);
endtask

task automatic set_mode(input logic value);
    slip_core_clocks();
    #(random_ns(0.0, 2.0 * CORE_DAT_HALF));
    mode_data = value;
    mode_changes++;
    mode_time = $realtime;
endtask
