--- a/rtl/symbol_stage.v
+++ b/rtl/symbol_stage.v
@@ -696,8 +696,9 @@
 
     // Payload writer
     // A frame that ends early after some of its words were written gets a closing word of
-    // zero with the last and cut flags. After the buffer is cleared inside a payload, the
-    // rest of that frame is discarded, since the stream has already dropped its start.
+    // zero with the last and cut flags. So does a frame whose last word meets a full buffer,
+    // since that word carried its last flag. After the buffer is cleared inside a payload,
+    // the rest of that frame is discarded, since the stream has already dropped its start.
     reg  [8:0]  pay_wptr_q;
     reg  [15:0] pay_drops_q;
     reg         frame_written;
@@ -712,6 +713,7 @@
     wire        pay_write = word_ready && !pay_clear && !word_blocked;
     wire        closing_write = closing && !pay_clear && !pay_full;
     wire        frame_cut = flush && frame_written && !pay_clear;
+    wire        last_dropped = word_ready && last_word && pay_full && frame_written && !pay_clear;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -734,7 +736,7 @@
 
             if (pay_clear || closing_write) begin
                 closing <= 1'b0;
-            end else if (frame_cut) begin
+            end else if (frame_cut || last_dropped) begin
                 closing <= 1'b1;
             end
 
