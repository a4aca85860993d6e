diff -ru a/rtl/fec_reset_sync.v b/rtl/fec_reset_sync.v
--- a/rtl/fec_reset_sync.v
+++ b/rtl/fec_reset_sync.v
@@ -19,7 +19,14 @@
         end
     end
 
-    // in test mode the reset follows its port so that scan controls it
-    assign rst_out_n = scan_mode ? rst_in_n : stage2;
+    // In test mode the reset follows its port so that scan controls it. The bypass is a
+    // kit cell, because synthesis may otherwise merge it into a gate that also passes the
+    // port around the synchronizer.
+    sky130_fd_sc_hd__mux2_1 u_bypass (
+        .A0 (stage2),
+        .A1 (rst_in_n),
+        .S  (scan_mode),
+        .X  (rst_out_n)
+    );
 
 endmodule
