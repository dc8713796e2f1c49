// Sample feed of the matched-filter bank. The chain stream gives the top lanes
// one new sample per cycle of a pass, and the preload stream reads the first
// NUM_LANES/2 samples of the next pass into the preload chain in the same
// cycles. The bank times the two streams so that they never read the same
// macro, and a sample arrives three cycles after its stream register holds its
// index.
module window_feed #(
    parameter NUM_LANES = 32
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              flush,

    input              run_start,
    input              run_buf,
    input              run_mode,
    input      [9:0]   run_base,
    input              preload_start,
    input              preload_buf,
    input      [9:0]   preload_base,

    output     [3:0]   rd_en,
    output     [35:0]  rd_addr,
    input      [127:0] rd_q,

    output reg [23:0]  chain_sample,
    output reg [23:0]  preload_sample
);

    localparam [4:0] PRELOAD_LAST = NUM_LANES[5:1] - 5'd1;

    // Chain stream, taps minus one samples per pass
    reg       run_active;
    reg       run_buffer;
    reg [9:0] run_index;
    reg [6:0] run_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_buffer <= 1'b0;
            run_index <= 10'd0;
            run_left <= 7'd0;
        end else if (flush) begin
            run_active <= 1'b0;
        end else if (run_start) begin
            run_active <= 1'b1;
            run_buffer <= run_buf;
            run_index <= run_base;
            run_left <= run_mode ? 7'd38 : 7'd78;
        end else if (run_active) begin
            if (run_left == 7'd0) begin
                run_active <= 1'b0;
            end else begin
                run_index <= run_index + 10'd1;
                run_left <= run_left - 7'd1;
            end
        end
    end

    // Preload stream, NH samples per pass
    // Its registers hold outside the stream, where flush finds the stream
    // stopped already, so they are clocked only while it starts or runs.
    reg       preload_active;
    reg       preload_buffer;
    reg [9:0] preload_index;
    reg [4:0] preload_left;
    wire      preload_clk;

    clk_gate u_preload_cg (
        .clk        (clk),
        .enable     (preload_start | preload_active),
        .test_enable(scan_en),
        .gclk       (preload_clk)
    );

    always @(posedge preload_clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_active <= 1'b0;
            preload_buffer <= 1'b0;
            preload_index <= 10'd0;
            preload_left <= 5'd0;
        end else if (flush) begin
            preload_active <= 1'b0;
        end else if (preload_start) begin
            preload_active <= 1'b1;
            preload_buffer <= preload_buf;
            preload_index <= preload_base;
            preload_left <= PRELOAD_LAST;
        end else if (preload_active) begin
            if (preload_left == 5'd0) begin
                preload_active <= 1'b0;
            end else begin
                preload_index <= preload_index + 10'd1;
                preload_left <= preload_left - 5'd1;
            end
        end
    end

    // SRAM requests, index 2*buffer + sample parity
    wire [1:0] run_sram = {run_buffer, run_index[0]};
    wire [1:0] preload_sram = {preload_buffer, preload_index[0]};

    genvar sram;
    generate
        for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
            wire run_here = run_active && run_sram == sram;
            wire preload_here = preload_active && preload_sram == sram;
            assign rd_en[sram] = run_here | preload_here;
            assign rd_addr[9*sram +: 9] = run_here ? run_index[9:1] : preload_index[9:1];
        end
    endgenerate

    // Macro selects, aligned with the returning read data
    reg [1:0] run_sram_d1;
    reg [1:0] run_sram_d2;
    reg [1:0] preload_sram_d1;
    reg [1:0] preload_sram_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_sram_d1 <= 2'd0;
            run_sram_d2 <= 2'd0;
            preload_sram_d1 <= 2'd0;
            preload_sram_d2 <= 2'd0;
        end else begin
            run_sram_d1 <= run_sram;
            run_sram_d2 <= run_sram_d1;
            preload_sram_d1 <= preload_sram;
            preload_sram_d2 <= preload_sram_d1;
        end
    end

    // Sample words {q, i}
    always @(posedge clk) begin
        chain_sample <= rd_q[32*run_sram_d2 +: 24];
        preload_sample <= rd_q[32*preload_sram_d2 +: 24];
    end

endmodule
