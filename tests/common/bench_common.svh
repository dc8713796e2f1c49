// Clock periods, register map, seeded draws and free-running clocks for the netlist testbenches

// Clock half periods in ns
localparam realtime CORE_RNG_HALF = 3.846;
localparam realtime CORE_DAT_HALF = 7.6925;
localparam realtime ADC_RNG_HALF  = 7.8125;
localparam realtime ADC_DAT_HALF  = 15.625;
localparam realtime HCLK_HALF     = 10.0;
localparam realtime TX_HALF       = 7.8125;
localparam realtime TCK_HALF      = 20.0;

// Registers
localparam logic [15:0] REG_CTRL           = 16'h004;
localparam logic [15:0] REG_STATUS         = 16'h008;
localparam logic [15:0] REG_ACQ_ROUNDS     = 16'h010;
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
localparam logic [15:0] REG_LAST           = 16'h048;
localparam logic [15:0] RECORD_BASE        = 16'h800;
localparam logic [15:0] REF_TABLE          = 16'h1000;

int unsigned random_state = 32'h2545_f491;

function automatic void seed_random(input int seed);
    random_state ^= 32'h9E37_79B9 * seed;
endfunction

function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
endfunction

// Uniform in [low, high] ns with 1 ps steps
function automatic realtime random_ns(input realtime low, input realtime high);
    int unsigned span;
    span = int'((high - low) * 1000.0);
    return low + 0.001 * (random_next() % (span + 1));
endfunction

function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
endfunction

// A clock at a random start phase within one period
task automatic run_clock(ref logic clock, input realtime half);
    #(random_ns(0.0, 2.0 * half));
    forever begin
        clock = 1'b1;
        #(half);
        clock = 1'b0;
        #(half);
    end
endtask
