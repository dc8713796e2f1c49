// One lane of the matched-filter bank: one timing hypothesis against one
// reference. The sample register takes the sample of the lane above every
// cycle, or the preload register at a pass boundary. Stage one forms the
// complex product of sample and conjugate tap, stage two adds it into the
// 26-bit accumulators. The finished sums move to the result register, which
// shifts towards the bottom lane of the half while the next pass runs.
module mf_lane (
    input         clk,
    input         load,
    input         first,
    input         result_load,
    input         result_shift,
    input  [11:0] coef,
    input  [23:0] sample_in,
    input  [23:0] preload_in,
    input  [51:0] result_in,
    output [23:0] sample_out,
    output [23:0] preload_out,
    output [51:0] result_out
);

    // Sample and preload chains
    reg [23:0] sample_q;
    reg [23:0] preload_q;

    always @(posedge clk) begin
        sample_q <= load ? preload_q : sample_in;
        preload_q <= preload_in;
    end

    assign sample_out = sample_q;
    assign preload_out = preload_q;

    // Product with the conjugate tap
    wire signed [11:0] xi = sample_q[11:0];
    wire signed [11:0] xq = sample_q[23:12];
    wire signed [5:0]  cr = coef[5:0];
    wire signed [5:0]  ci = coef[11:6];

    reg signed [18:0] term_re;
    reg signed [18:0] term_im;

    always @(posedge clk) begin
        term_re <= xi * cr + xq * ci;
        term_im <= xq * cr - xi * ci;
    end

    // Accumulators
    reg  [25:0] acc_re;
    reg  [25:0] acc_im;
    wire [25:0] acc_re_next;
    wire [25:0] acc_im_next;
    wire [25:0] base_re = first ? 26'd0 : acc_re;
    wire [25:0] base_im = first ? 26'd0 : acc_im;

    prefix_adder #(
        .WIDTH(26)
    ) u_add_re (
        .a  (base_re),
        .b  ({{7{term_re[18]}}, term_re}),
        .sum(acc_re_next)
    );

    prefix_adder #(
        .WIDTH(26)
    ) u_add_im (
        .a  (base_im),
        .b  ({{7{term_im[18]}}, term_im}),
        .sum(acc_im_next)
    );

    always @(posedge clk) begin
        acc_re <= acc_re_next;
        acc_im <= acc_im_next;
    end

    // Result register, real part on top
    reg [51:0] result_q;

    always @(posedge clk) begin
        if (result_load) begin
            result_q <= {acc_re, acc_im};
        end else if (result_shift) begin
            result_q <= result_in;
        end
    end

    assign result_out = result_q;

endmodule
