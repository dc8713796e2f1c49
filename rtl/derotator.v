// The derotator removes the carrier offset. A 24-bit phase advances by
// FREQ_STEP per sample, twice that at the data rate, and its top ten bits
// index a quarter-wave table of cosine and sine. Each sample is multiplied
// by the conjugate phasor, rounded and saturated five stages behind the
// input, and the raw sample travels alongside for the capture CRC. Samples
// come about every other cycle, and the data registers of a stage are
// clocked only when the stage before holds one.
module derotator (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         clear,
    input  [23:0] freq_step,
    input         in_valid,
    input         in_rate,
    input  [11:0] in_i,
    input  [11:0] in_q,
    output        out_valid,
    output        out_rate,
    output [11:0] out_i,
    output [11:0] out_q,
    output [11:0] out_raw_i,
    output [11:0] out_raw_q
);

    // Stage clocks
    // The data of a stage is used only while its valid bit is set, and its
    // gate is open whenever the stage before holds a valid sample, so it
    // skips only values that nobody reads. Stages 0 and 4 share a gate that
    // is open when either has an input, and may load an invalid sample as
    // every stage did before. The valid bits and the phase run on the free
    // clock.
    reg  valid_0;
    reg  valid_1;
    reg  valid_2;
    reg  valid_3;
    wire clk_edge;
    wire clk_1;
    wire clk_2;
    wire clk_3;

    clk_gate u_cg_edge (
        .clk        (clk),
        .enable     (in_valid | valid_3),
        .test_enable(scan_en),
        .gclk       (clk_edge)
    );

    clk_gate u_cg_1 (
        .clk        (clk),
        .enable     (valid_0),
        .test_enable(scan_en),
        .gclk       (clk_1)
    );

    clk_gate u_cg_2 (
        .clk        (clk),
        .enable     (valid_1),
        .test_enable(scan_en),
        .gclk       (clk_2)
    );

    clk_gate u_cg_3 (
        .clk        (clk),
        .enable     (valid_2),
        .test_enable(scan_en),
        .gclk       (clk_3)
    );

    // Valid chain
    reg valid_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_0 <= in_valid & ~clear;
            valid_1 <= valid_0 & ~clear;
            valid_2 <= valid_1 & ~clear;
            valid_3 <= valid_2 & ~clear;
            valid_4 <= valid_3 & ~clear;
        end
    end

    // Stage 0, input register
    reg        rate_0;
    reg [11:0] xi_0;
    reg [11:0] xq_0;

    always @(posedge clk_edge or negedge rst_n) begin
        if (!rst_n) begin
            rate_0 <= 1'b0;
            xi_0   <= 12'd0;
            xq_0   <= 12'd0;
        end else begin
            rate_0 <= in_rate;
            xi_0   <= in_i;
            xq_0   <= in_q;
        end
    end

    // Stage 1, phase accumulator and table addresses
    // The accumulator stays a single cycle, so a sample always sees the
    // phase of the sample before it plus one step.
    reg  [23:0] phase_q;
    reg         rate_1;
    reg  [11:0] xi_1;
    reg  [11:0] xq_1;
    reg  [8:0]  sin_addr_1;
    reg  [8:0]  cos_addr_1;
    reg         sin_negative_1;
    reg         cos_negative_1;
    wire [23:0] phase_step;
    wire [9:0]  index;
    wire [8:0]  offset;
    wire [8:0]  offset_mirror;

    assign phase_step    = rate_0 ? {freq_step[22:0], 1'b0} : freq_step;
    assign index         = phase_q[23:14];
    assign offset        = {1'b0, index[7:0]};
    assign offset_mirror = 9'd256 - offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 24'd0;
        end else if (clear) begin
            phase_q <= 24'd0;
        end else if (valid_0) begin
            phase_q <= phase_q + phase_step;
        end
    end

    // Quadrants 1 and 3 read the table backwards and quadrants 2 and 3
    // negate. The cosine is the sine one quadrant on.
    always @(posedge clk_1 or negedge rst_n) begin
        if (!rst_n) begin
            rate_1         <= 1'b0;
            xi_1           <= 12'd0;
            xq_1           <= 12'd0;
            sin_addr_1     <= 9'd0;
            cos_addr_1     <= 9'd0;
            sin_negative_1 <= 1'b0;
            cos_negative_1 <= 1'b0;
        end else begin
            rate_1         <= rate_0;
            xi_1           <= xi_0;
            xq_1           <= xq_0;
            sin_addr_1     <= index[8] ? offset_mirror : offset;
            cos_addr_1     <= index[8] ? offset : offset_mirror;
            sin_negative_1 <= index[9];
            cos_negative_1 <= index[9] ^ index[8];
        end
    end

    // Stage 2, table lookup
    wire [10:0] sin_table;
    wire [10:0] cos_table;
    reg         rate_2;
    reg  [11:0] xi_2;
    reg  [11:0] xq_2;
    reg  [10:0] sin_mag_2;
    reg  [10:0] cos_mag_2;
    reg         sin_negative_2;
    reg         cos_negative_2;

    quarter_sine_rom u_sin_rom (
        .addr (sin_addr_1),
        .value(sin_table)
    );

    quarter_sine_rom u_cos_rom (
        .addr (cos_addr_1),
        .value(cos_table)
    );

    always @(posedge clk_2 or negedge rst_n) begin
        if (!rst_n) begin
            rate_2         <= 1'b0;
            xi_2           <= 12'd0;
            xq_2           <= 12'd0;
            sin_mag_2      <= 11'd0;
            cos_mag_2      <= 11'd0;
            sin_negative_2 <= 1'b0;
            cos_negative_2 <= 1'b0;
        end else begin
            rate_2         <= rate_1;
            xi_2           <= xi_1;
            xq_2           <= xq_1;
            sin_mag_2      <= sin_table;
            cos_mag_2      <= cos_table;
            sin_negative_2 <= sin_negative_1;
            cos_negative_2 <= cos_negative_1;
        end
    end

    // Stage 3, partial products
    // Each product is split at bit 6 of the table magnitude, so a stage
    // holds a 12 x 6 multiply. A negative term is stored inverted, and the
    // missing +1 (+64 for the upper half) goes into the rounding constant.
    //   yi = xi cos + xq sin
    //   yq = xq cos - xi sin
    wire signed [11:0] xi_s;
    wire signed [11:0] xq_s;
    wire signed [6:0]  cos_low;
    wire signed [5:0]  cos_high;
    wire signed [6:0]  sin_low;
    wire signed [5:0]  sin_high;
    wire signed [17:0] xi_cos_low;
    wire signed [16:0] xi_cos_high;
    wire signed [17:0] xq_sin_low;
    wire signed [16:0] xq_sin_high;
    wire signed [17:0] xq_cos_low;
    wire signed [16:0] xq_cos_high;
    wire signed [17:0] xi_sin_low;
    wire signed [16:0] xi_sin_high;
    wire               xi_sin_negative;

    assign xi_s            = xi_2;
    assign xq_s            = xq_2;
    assign cos_low         = {1'b0, cos_mag_2[5:0]};
    assign cos_high        = {1'b0, cos_mag_2[10:6]};
    assign sin_low         = {1'b0, sin_mag_2[5:0]};
    assign sin_high        = {1'b0, sin_mag_2[10:6]};
    assign xi_cos_low      = xi_s * cos_low;
    assign xi_cos_high     = xi_s * cos_high;
    assign xq_sin_low      = xq_s * sin_low;
    assign xq_sin_high     = xq_s * sin_high;
    assign xq_cos_low      = xq_s * cos_low;
    assign xq_cos_high     = xq_s * cos_high;
    assign xi_sin_low      = xi_s * sin_low;
    assign xi_sin_high     = xi_s * sin_high;
    assign xi_sin_negative = ~sin_negative_2;

    reg        rate_3;
    reg [11:0] xi_3;
    reg [11:0] xq_3;
    reg [17:0] yi_cos_low_3;
    reg [16:0] yi_cos_high_3;
    reg [17:0] yi_sin_low_3;
    reg [16:0] yi_sin_high_3;
    reg [17:0] yq_cos_low_3;
    reg [16:0] yq_cos_high_3;
    reg [17:0] yq_sin_low_3;
    reg [16:0] yq_sin_high_3;
    reg [1:0]  yi_inverted_3;
    reg [1:0]  yq_inverted_3;

    always @(posedge clk_3 or negedge rst_n) begin
        if (!rst_n) begin
            rate_3        <= 1'b0;
            xi_3          <= 12'd0;
            xq_3          <= 12'd0;
            yi_cos_low_3  <= 18'd0;
            yi_cos_high_3 <= 17'd0;
            yi_sin_low_3  <= 18'd0;
            yi_sin_high_3 <= 17'd0;
            yq_cos_low_3  <= 18'd0;
            yq_cos_high_3 <= 17'd0;
            yq_sin_low_3  <= 18'd0;
            yq_sin_high_3 <= 17'd0;
            yi_inverted_3 <= 2'd0;
            yq_inverted_3 <= 2'd0;
        end else begin
            rate_3        <= rate_2;
            xi_3          <= xi_2;
            xq_3          <= xq_2;
            yi_cos_low_3  <= xi_cos_low ^ {18{cos_negative_2}};
            yi_cos_high_3 <= xi_cos_high ^ {17{cos_negative_2}};
            yi_sin_low_3  <= xq_sin_low ^ {18{sin_negative_2}};
            yi_sin_high_3 <= xq_sin_high ^ {17{sin_negative_2}};
            yq_cos_low_3  <= xq_cos_low ^ {18{cos_negative_2}};
            yq_cos_high_3 <= xq_cos_high ^ {17{cos_negative_2}};
            yq_sin_low_3  <= xi_sin_low ^ {18{xi_sin_negative}};
            yq_sin_high_3 <= xi_sin_high ^ {17{xi_sin_negative}};
            yi_inverted_3 <= {sin_negative_2, cos_negative_2};
            yq_inverted_3 <= {xi_sin_negative, cos_negative_2};
        end
    end

    // Stage 4, sum, round and saturate
    wire [12:0] yi_sum;
    wire [12:0] yq_sum;
    wire [11:0] yi_saturated;
    wire [11:0] yq_saturated;

    derotator_sum u_yi_sum (
        .cos_low (yi_cos_low_3),
        .cos_high(yi_cos_high_3),
        .sin_low (yi_sin_low_3),
        .sin_high(yi_sin_high_3),
        .inverted(yi_inverted_3),
        .rounded (yi_sum)
    );

    derotator_sum u_yq_sum (
        .cos_low (yq_cos_low_3),
        .cos_high(yq_cos_high_3),
        .sin_low (yq_sin_low_3),
        .sin_high(yq_sin_high_3),
        .inverted(yq_inverted_3),
        .rounded (yq_sum)
    );

    assign yi_saturated = saturate(yi_sum);
    assign yq_saturated = saturate(yq_sum);

    reg        rate_4;
    reg [11:0] yi_4;
    reg [11:0] yq_4;
    reg [11:0] xi_4;
    reg [11:0] xq_4;

    always @(posedge clk_edge or negedge rst_n) begin
        if (!rst_n) begin
            rate_4 <= 1'b0;
            yi_4   <= 12'd0;
            yq_4   <= 12'd0;
            xi_4   <= 12'd0;
            xq_4   <= 12'd0;
        end else begin
            rate_4 <= rate_3;
            yi_4   <= yi_saturated;
            yq_4   <= yq_saturated;
            xi_4   <= xi_3;
            xq_4   <= xq_3;
        end
    end

    function [11:0] saturate;
        input [12:0] value;
        begin
            if (value[12] == value[11]) begin
                saturate = value[11:0];
            end else if (value[12]) begin
                saturate = 12'h800;
            end else begin
                saturate = 12'h7FF;
            end
        end
    endfunction

    assign out_valid = valid_4;
    assign out_rate  = rate_4;
    assign out_i     = yi_4;
    assign out_q     = yq_4;
    assign out_raw_i = xi_4;
    assign out_raw_q = xq_4;

endmodule
