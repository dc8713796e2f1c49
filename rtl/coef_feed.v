// Coefficient feed of the matched-filter bank. Each tap of a pass reads one
// reference-table word, which holds that tap of all four references, and
// sends the pair of the pass (references 2p and 2p+1) to the bank four cycles
// after the tap request. Reference writes from the fabric go into the table
// in a cycle without a tap, through the bit mask of their reference.
module coef_feed (
    input             clk,
    input             rst_n,

    input             tap_valid,
    input             tap_first,
    input             tap_pass,
    input             tap_mode,

    input             rw_valid,
    input      [6:0]  rw_tap,
    input      [1:0]  rw_ref,
    input      [11:0] rw_data,
    output reg        rw_ack,

    output reg        rt_en,
    output reg        rt_we,
    output reg [7:0]  rt_addr,
    output     [47:0] rt_din,
    output     [47:0] rt_bm,
    input      [47:0] rt_q,

    output reg [11:0] coef_even,
    output reg [11:0] coef_odd
);

    // Table port, taps first
    reg [11:0] write_data;
    reg [1:0]  write_ref;
    reg        pass_d1;
    wire       write_now = !tap_valid && rw_valid && !rw_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rt_en <= 1'b0;
            rt_we <= 1'b0;
            rt_addr <= 8'd0;
            write_data <= 12'd0;
            write_ref <= 2'd0;
            rw_ack <= 1'b0;
            pass_d1 <= 1'b0;
        end else begin
            rt_en <= tap_valid | write_now;
            rt_we <= write_now;
            rw_ack <= write_now;
            pass_d1 <= tap_pass;
            if (tap_valid) begin
                // Data mode uses every other tap
                if (tap_first) begin
                    rt_addr <= 8'd0;
                end else begin
                    rt_addr <= rt_addr + (tap_mode ? 8'd2 : 8'd1);
                end
            end else if (write_now) begin
                rt_addr <= {1'b0, rw_tap};
                write_data <= rw_data;
                write_ref <= rw_ref;
            end
        end
    end

    assign rt_din = {4{write_data}};
    assign rt_bm = {{12{write_ref == 2'd3}}, {12{write_ref == 2'd2}}, {12{write_ref == 2'd1}}, {12{write_ref == 2'd0}}};

    // Pass select, aligned with the returning word
    reg pass_d2;
    reg pass_d3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_d2 <= 1'b0;
            pass_d3 <= 1'b0;
        end else begin
            pass_d2 <= pass_d1;
            pass_d3 <= pass_d2;
        end
    end

    // Tree root, real part in the low six bits
    always @(posedge clk) begin
        coef_even <= pass_d3 ? rt_q[35:24] : rt_q[11:0];
        coef_odd <= pass_d3 ? rt_q[47:36] : rt_q[23:12];
    end

endmodule
