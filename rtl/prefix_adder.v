// Sklansky prefix adder, sum modulo 2^WIDTH
module prefix_adder #(
    parameter WIDTH = 26
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    output [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);

    // Generate and propagate of every prefix level, level l at [WIDTH*l +: WIDTH]
    wire [WIDTH*(LEVELS+1)-1:0] gen;
    wire [WIDTH*(LEVELS+1)-1:0] prop;

    assign gen[WIDTH-1:0] = a & b;
    assign prop[WIDTH-1:0] = a ^ b;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                // Bits in the upper half of each 2^(level+1) block take the prefix of
                // the last bit of the lower half
                if (((bit_index >> level) & 1) == 1) begin : g_merge
                    localparam SOURCE = ((bit_index >> level) << level) - 1;
                    assign gen[WIDTH*(level+1) + bit_index] = gen[WIDTH*level + bit_index]
                        | (prop[WIDTH*level + bit_index] & gen[WIDTH*level + SOURCE]);
                    assign prop[WIDTH*(level+1) + bit_index] = prop[WIDTH*level + bit_index]
                        & prop[WIDTH*level + SOURCE];
                end else begin : g_pass
                    assign gen[WIDTH*(level+1) + bit_index] = gen[WIDTH*level + bit_index];
                    assign prop[WIDTH*(level+1) + bit_index] = prop[WIDTH*level + bit_index];
                end
            end
        end
    endgenerate

    // Carry into bit i is the group generate of bits i-1 down to 0
    wire [WIDTH-1:0] carry = {gen[WIDTH*LEVELS +: WIDTH-1], 1'b0};

    assign sum = prop[WIDTH-1:0] ^ carry;

endmodule
