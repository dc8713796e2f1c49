// One derotator output, the sum of four partial products and the rounding
// constant in a carry-save tree, shifted right by 11
module derotator_sum (
    input  [17:0] cos_low,
    input  [16:0] cos_high,
    input  [17:0] sin_low,
    input  [16:0] sin_high,
    input  [1:0]  inverted,
    output [12:0] rounded
);

    // Sign-extended terms, upper halves weighted by 64
    wire [23:0] term_a;
    wire [23:0] term_b;
    wire [23:0] term_c;
    wire [23:0] term_d;
    wire [23:0] constant;

    assign term_a = {{6{cos_low[17]}}, cos_low};
    assign term_b = {{1{cos_high[16]}}, cos_high, 6'd0};
    assign term_c = {{6{sin_low[17]}}, sin_low};
    assign term_d = {{1{sin_high[16]}}, sin_high, 6'd0};

    // Rounding 1024, plus 65 for each inverted product to complete its negation
    assign constant = 24'd1024 + (inverted[0] ? 24'd65 : 24'd0) + (inverted[1] ? 24'd65 : 24'd0);

    // Carry-save reduction
    wire [23:0] sum_1;
    wire [23:0] carry_1;
    wire [23:0] sum_2;
    wire [23:0] carry_2;
    wire [23:0] sum_3;
    wire [23:0] carry_3;

    assign sum_1   = term_a ^ term_b ^ term_c;
    assign carry_1 = {(term_a[22:0] & term_b[22:0]) | (term_a[22:0] & term_c[22:0]) | (term_b[22:0] & term_c[22:0]), 1'b0};
    assign sum_2   = sum_1 ^ carry_1 ^ term_d;
    assign carry_2 = {(sum_1[22:0] & carry_1[22:0]) | (sum_1[22:0] & term_d[22:0]) | (carry_1[22:0] & term_d[22:0]), 1'b0};
    assign sum_3   = sum_2 ^ carry_2 ^ constant;
    assign carry_3 = {(sum_2[22:0] & carry_2[22:0]) | (sum_2[22:0] & constant[22:0]) | (carry_2[22:0] & constant[22:0]), 1'b0};

    // The low eleven bits only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total   = sum_3 + carry_3;
    assign rounded = total[23:11];

endmodule
