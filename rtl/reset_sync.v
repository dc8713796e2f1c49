// Reset synchronizer, asynchronous assertion and release after two edges
module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In test mode the port reset drives the domain directly
    assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
