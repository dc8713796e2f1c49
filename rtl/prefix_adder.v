// Brent-Kung prefix adder, sum modulo 2^WIDTH
module prefix_adder #(
    parameter WIDTH = 26
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    output [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);
    localparam STAGES = 2 * LEVELS - 1;

    // Group generate and propagate after each stage, stage s at [WIDTH*s +: WIDTH]
    wire [WIDTH*(STAGES+1)-1:0] gen;
    wire [WIDTH*(STAGES+1)-1:0] prop;

    assign gen[WIDTH-1:0] = a & b;
    assign prop[WIDTH-1:0] = a ^ b;

    genvar stage;
    genvar bit_index;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            // Up the tree first, then back down to the bits between
            localparam integer DISTANCE = (stage < LEVELS) ? 2 ** stage : 2 ** (STAGES - 1 - stage);
            localparam UP = stage < LEVELS;
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                localparam MERGE = UP ? ((bit_index + 1) % (2 * DISTANCE) == 0)
                              : ((bit_index + 1) % (2 * DISTANCE) == DISTANCE && bit_index >= 2 * DISTANCE);
                if (MERGE) begin : g_merge
                    // Each merged generate is kept, so that synthesis cannot fold the tree
                    // back into a ripple chain when the clock leaves it time.
                    (* keep *) wire merged = gen[WIDTH*stage + bit_index]
                        | (prop[WIDTH*stage + bit_index] & gen[WIDTH*stage + bit_index - DISTANCE]);
                    assign gen[WIDTH*(stage+1) + bit_index] = merged;
                    assign prop[WIDTH*(stage+1) + bit_index] = prop[WIDTH*stage + bit_index]
                        & prop[WIDTH*stage + bit_index - DISTANCE];
                end else begin : g_pass
                    assign gen[WIDTH*(stage+1) + bit_index] = gen[WIDTH*stage + bit_index];
                    assign prop[WIDTH*(stage+1) + bit_index] = prop[WIDTH*stage + bit_index];
                end
            end
        end
    endgenerate

    // Carry into bit i is the group generate of bits i-1 down to 0
    wire [WIDTH-1:0] carry = {gen[WIDTH*STAGES +: WIDTH-1], 1'b0};

    assign sum = prop[WIDTH-1:0] ^ carry;

endmodule
