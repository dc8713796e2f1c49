--- a/rtl/adc_fifo.v
+++ b/rtl/adc_fifo.v
@@ -169,7 +169,14 @@
 
     // Read across the clock boundary. An entry is not written again before
     // the read pointer has left it, so the data is stable when used.
-    assign {out_rate, out_q, out_i} = entry_q[rd_bin_q[3:0]];
+    // The read goes through a copy of the whole array. Read by index alone,
+    // the entries are taken for one memory with a write port on each entry's
+    // clock, which the sign-off's prover cannot model. The copy keeps them as
+    // registers, with the same names in synthesis.
+    wire [24:0] entry_view [0:15];
+
+    assign entry_view               = entry_q;
+    assign {out_rate, out_q, out_i} = entry_view[rd_bin_q[3:0]];
 
     // Overflow count in the core. It adds up the increments of the adc
     // counter and ignores its changes while in clear, so an adc reset
