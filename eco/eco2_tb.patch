--- a/tb/gansu_fec_tb.sv
+++ b/tb/gansu_fec_tb.sv
@@ -1,4 +1,4 @@
-// Gansu-FEC top-level testbench
+// Gansu-FEC top-level testbench (with ECO 2: START_REFUSED)
 `timescale 1ns/1ps
 
 // Frame memory behind the AXI4 port, with protocol checks and a record of the traffic
