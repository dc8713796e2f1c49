// min(64, floor(numerator * 64 / denominator)) by restoring division, one quotient bit per cycle
module seq_divider (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         clear,
    input         start,
    input  [25:0] numerator,
    input  [27:0] denominator,
    output        done,
    output [6:0]  quotient
);

    reg  [27:0] remainder;
    reg  [27:0] divisor;
    reg  [5:0]  bits;
    reg         saturated;
    reg  [2:0]  count;
    reg         done_q;

    wire [28:0] doubled = {remainder, 1'b0};
    wire        fits = (doubled >= {1'b0, divisor});
    wire [27:0] difference = doubled[27:0] - divisor;

    // A quotient of 64 or more is known at the start, so only bits 5 to 0 are divided out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count  <= 3'd0;
            done_q <= 1'b0;
        end else if (clear) begin
            count  <= 3'd0;
            done_q <= 1'b0;
        end else begin
            done_q <= (count == 3'd1);
            if (start) begin
                count <= 3'd6;
            end else if (count != 3'd0) begin
                count <= count - 3'd1;
            end
        end
    end

    wire divide_clk;

    clk_gate u_divide_cg (
        .clk        (clk),
        .enable     (start || (count != 3'd0)),
        .test_enable(scan_en),
        .gclk       (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (start) begin
            remainder <= {2'b0, numerator};
            divisor   <= denominator;
            saturated <= ({2'b0, numerator} >= denominator);
            bits      <= 6'd0;
        end else begin
            remainder <= fits ? difference : doubled[27:0];
            bits      <= {bits[4:0], fits};
        end
    end

    assign done = done_q;
    assign quotient = saturated ? 7'd64 : {1'b0, bits};

endmodule
