// Pointer crossing of a ring buffer shared by a writing and a reading domain.
// Each side sends its binary pointer as a Gray register through a two-flop
// synchronizer and receives the other pointer back in binary. A reset of
// either side clears both pointers through the reset handshake, and while a
// side is in that clear it sees the other pointer as zero.
module ring_ptr_cdc #(
    parameter AW = 8
) (
    input           clk_w,
    input           rst_w_n,
    input  [AW:0]   wptr,
    output [AW:0]   rptr_w,
    output          clear_w,

    input           clk_r,
    input           rst_r_n,
    input  [AW:0]   rptr,
    output [AW:0]   wptr_r,
    output          clear_r
);

    // Reset handshake
    xdom_clear u_clear (
        .clk_a  (clk_w),
        .rst_a_n(rst_w_n),
        .clear_a(clear_w),
        .clk_b  (clk_r),
        .rst_b_n(rst_r_n),
        .clear_b(clear_r)
    );

    // Write pointer into the reading domain
    reg  [AW:0] wptr_gray;
    wire [AW:0] wptr_gray_sync;

    always @(posedge clk_w or negedge rst_w_n) begin
        if (!rst_w_n) begin
            wptr_gray <= {(AW+1){1'b0}};
        end else if (clear_w) begin
            wptr_gray <= {(AW+1){1'b0}};
        end else begin
            wptr_gray <= wptr ^ (wptr >> 1);
        end
    end

    sync_2ff #(
        .WIDTH(AW+1)
    ) u_sync_wptr (
        .clk  (clk_r),
        .rst_n(rst_r_n),
        .d    (wptr_gray),
        .q    (wptr_gray_sync)
    );

    ring_ptr_view #(
        .AW(AW)
    ) u_wptr_view (
        .clk  (clk_r),
        .rst_n(rst_r_n),
        .clear(clear_r),
        .gray (wptr_gray_sync),
        .ptr  (wptr_r)
    );

    // Read pointer into the writing domain
    reg  [AW:0] rptr_gray;
    wire [AW:0] rptr_gray_sync;

    always @(posedge clk_r or negedge rst_r_n) begin
        if (!rst_r_n) begin
            rptr_gray <= {(AW+1){1'b0}};
        end else if (clear_r) begin
            rptr_gray <= {(AW+1){1'b0}};
        end else begin
            rptr_gray <= rptr ^ (rptr >> 1);
        end
    end

    sync_2ff #(
        .WIDTH(AW+1)
    ) u_sync_rptr (
        .clk  (clk_w),
        .rst_n(rst_w_n),
        .d    (rptr_gray),
        .q    (rptr_gray_sync)
    );

    ring_ptr_view #(
        .AW(AW)
    ) u_rptr_view (
        .clk  (clk_w),
        .rst_n(rst_w_n),
        .clear(clear_w),
        .gray (rptr_gray_sync),
        .ptr  (rptr_w)
    );

endmodule
