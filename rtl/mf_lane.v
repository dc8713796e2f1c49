// One lane of the matched-filter bank, which correlates one timing hypothesis
// against one reference. The sample register takes the sample of the lane
// above every cycle, or the preload register at a pass boundary. The first
// stage forms the product of sample and conjugate tap, and the second adds it
// into the 26-bit accumulators. The finished sums are copied into the result
// register once a pass, where the bank's result select reads them. The preload
// and result registers have clocks of their own, gated for the cycles in which
// they take samples or sums.
module mf_lane (
    input         clk,
    input         preload_clk,
    input         load,
    input         first,
    input  [11:0] coef,
    input  [23:0] sample_in,
    input  [23:0] preload_in,
    input         result_clk,
    output [23:0] sample_out,
    output [23:0] preload_out,
    output [51:0] result_out
);

    // Sample and preload chains
    reg [23:0] sample_q;
    reg [23:0] preload_q;

    always @(posedge clk) begin
        sample_q <= load ? preload_q : sample_in;
    end

    always @(posedge preload_clk) begin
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
    // The result clock runs in one cycle a pass, while the finished sums stand in the
    // accumulators, so the register needs no load select and holds them through the next pass.
    reg [51:0] result_q;

    always @(posedge result_clk) begin
        result_q <= {acc_re, acc_im};
    end

    assign result_out = result_q;

endmodule
