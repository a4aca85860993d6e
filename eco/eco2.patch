--- a/rtl/fec_apb_regs.v
+++ b/rtl/fec_apb_regs.v
@@ -6,6 +6,9 @@
 // the counts, the error status and the error address held by the core.
 // irq_done comes straight from a flop, since the top synchronizes it into
 // another clock domain and must never see a glitch on it.
+// ECO 2: a refused START completes without an error response and sets the
+// sticky STATUS bit START_REFUSED instead; only an unmapped address still
+// gives PSLVERR (specification, ECO 2).
 module fec_apb_regs (
     input  wire        apb_clk,
     input  wire        rst_n,
@@ -61,6 +64,8 @@
 
     reg  [31:0] read_q;
     reg         error_q;
+    reg         refused_q;
+    reg         start_refused;
     reg         done_seen;
     reg         irq_q;
 
@@ -72,8 +77,13 @@
     wire        access = apb_psel & apb_penable;
     wire        sample = apb_psel & ~(apb_penable & apb_pready);
     wire        refused = apb_pwrite & (word == ADDR_CTRL) & apb_pwdata[0] & (busy | ~core_ready);
-    wire        write_ok = access & apb_pready & apb_pwrite & ~error_q;
+    wire        write_ok = access & apb_pready & apb_pwrite & ~error_q & ~refused_q;
     wire        start_ok = write_ok & (word == ADDR_CTRL) & apb_pwdata[0];
+    // a refused START completes; a START that completes while CORE_READY is
+    // already low (a core reset starting in its access cycle) is lost too
+    wire        refusal_done = access & apb_pready & refused_q;
+    wire        start_lost = start_ok & ~core_ready;
+    wire        refused_clear = write_ok & (word == ADDR_STATUS) & apb_pwdata[5];
     wire        done_event = done_sync ^ done_seen;
 
     // A frame end is visible in the cycle that it arrives, one cycle before
@@ -103,7 +113,8 @@
     always @(*) begin
         case (word)
             ADDR_CTRL:        read_mux = {30'd0, irq_en, 1'b0};
-            ADDR_STATUS:      read_mux = {27'd0, core_ready, aborted, axi_err_view, done_view, busy & ~done_arrive};
+            ADDR_STATUS:      read_mux = {26'd0, start_refused, core_ready, aborted, axi_err_view, done_view,
+                                          busy & ~done_arrive};
             ADDR_FRAME_BASE:  read_mux = {frame_base, 4'd0};
             ADDR_BITMAP_BASE: read_mux = {bitmap_base, 3'd0};
             ADDR_GEOMETRY:    read_mux = {10'd0, punc, pad, 6'd0, rows_code};
@@ -114,16 +125,29 @@
         endcase
     end
 
-    // Read data and the error flag are sampled in the cycle before the
-    // access phase completes, and cleared as it completes. These flops have
-    // no reset on purpose: a transfer held by pready during the reset must
-    // see the reset values at its first ready cycle.
+    // Read data, the error flag and the refusal are sampled in the cycle
+    // before the access phase completes, and cleared as it completes. These
+    // flops have no reset on purpose: a transfer held by pready during the
+    // reset must see the reset values at its first ready cycle. The refusal
+    // blocks the write as the error does, but gives no error response.
     always @(posedge apb_clk) begin
         if (sample & ~apb_pwrite & ~unmapped)
             read_q <= read_mux;
         else
             read_q <= 32'd0;
-        error_q <= sample & (unmapped | refused);
+        error_q <= sample & unmapped;
+        refused_q <= sample & refused & ~unmapped;
+    end
+
+    // START_REFUSED: set by a refused START and by a lost one, cleared by an
+    // accepted START and by writing 1 to it. No interrupt source.
+    always @(posedge apb_clk or negedge rst_n) begin
+        if (!rst_n)
+            start_refused <= 1'b0;
+        else if (refusal_done | start_lost)
+            start_refused <= 1'b1;
+        else if (start_ok | refused_clear)
+            start_refused <= 1'b0;
     end
 
     // control and status
