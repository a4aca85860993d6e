--- a/rtl/fec_apb_regs.v
+++ b/rtl/fec_apb_regs.v
@@ -4,6 +4,8 @@
 // straight from flops. An accepted START flips the start toggle and freezes a
 // copy of the descriptor for the core; the done toggle coming back carries
 // the counts, the error status and the error address held by the core.
+// irq_done comes straight from a flop, since the top synchronizes it into
+// another clock domain and must never see a glitch on it.
 module fec_apb_regs (
     input  wire        apb_clk,
     input  wire        rst_n,
@@ -60,6 +62,7 @@
     reg  [31:0] read_q;
     reg         error_q;
     reg         done_seen;
+    reg         irq_q;
 
     wire        crossing_rst_n;
     wire        done_sync;
@@ -94,7 +97,7 @@
 
     assign apb_prdata = read_q;
     assign apb_pslverr = error_q;
-    assign irq_done = done_view & irq_en;
+    assign irq_done = irq_q;
 
     // read mux
     always @(*) begin
@@ -172,6 +175,16 @@
         end
     end
 
+    // Done interrupt, one cycle behind the STATUS and CTRL flops. It reads flops
+    // only: done_arrive can fall at any time when a core reset clears the crossing,
+    // and done has had a whole cycle to settle by then.
+    always @(posedge apb_clk or negedge rst_n) begin
+        if (!rst_n)
+            irq_q <= 1'b0;
+        else
+            irq_q <= (done | aborted) & irq_en;
+    end
+
     // descriptor
     always @(posedge apb_clk or negedge rst_n) begin
         if (!rst_n) begin
