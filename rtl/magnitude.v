// max(|re|, |im|) + (min(|re|, |im|) >> 1) of a correlation, three register stages
module magnitude (
    input             clk,
    input      [25:0] re,
    input      [25:0] im,
    output reg [25:0] mag
);

    // Absolute values
    reg [25:0] abs_re;
    reg [25:0] abs_im;

    always @(posedge clk) begin
        abs_re <= re[25] ? (~re + 26'd1) : re;
        abs_im <= im[25] ? (~im + 26'd1) : im;
    end

    // Larger and half the smaller
    reg [25:0] larger;
    reg [24:0] half_smaller;

    always @(posedge clk) begin
        if (abs_re >= abs_im) begin
            larger       <= abs_re;
            half_smaller <= abs_im[25:1];
        end else begin
            larger       <= abs_im;
            half_smaller <= abs_re[25:1];
        end
    end

    // Sum
    always @(posedge clk) begin
        mag <= larger + {1'b0, half_smaller};
    end

endmodule
