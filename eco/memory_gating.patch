diff -ru a/rtl/fec_flags.v b/rtl/fec_flags.v
--- a/rtl/fec_flags.v
+++ b/rtl/fec_flags.v
@@ -9,6 +9,7 @@
 ) (
     input  wire                  clk,
     input  wire                  rst_n,
+    input  wire                  scan_en,
 
     // fill side
     input  wire                  flag_fill_valid,
@@ -174,6 +175,7 @@
     fec_sram_1024x8 u_memory (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (lane_read || drain_busy),
         .write      (!lane_read),
         .address    (lane_read ? read_address : {drain_half, drain_row, drain_group}),
diff -ru a/rtl/fec_sram_1024x8.v b/rtl/fec_sram_1024x8.v
--- a/rtl/fec_sram_1024x8.v
+++ b/rtl/fec_sram_1024x8.v
@@ -1,7 +1,9 @@
-// Flag memory: one 1024x8 macro on port 0, with a read register at its pins
+// Flag memory: one 1024x8 macro on port 0, with a read register at its pins. The
+// macro's clock runs only in cycles whose access it latches, and port 1 has no clock.
 module fec_sram_1024x8 (
     input  wire       clk,
     input  wire       rst_n,
+    input  wire       scan_en,
     input  wire       enable,
     input  wire       write,
     input  wire [9:0] address,
@@ -12,16 +14,30 @@
     wire [7:0] macro_dout0;
     wire [7:0] macro_dout1;
 
-    // Port 1 is held deselected, its clock tied to the port 0 clock.
+    // Macro clock
+    // The macro latches csb0 at the end of the cycle in which enable is high, so the gate
+    // takes enable itself. A select register here would move the read one cycle later
+    // than the lanes expect it.
+    wire macro_clk;
+
+    fec_clock_gate u_macro_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
+    // Port 1 is held deselected with its clock tied high, which holds its wordline enable
+    // off whatever state its select flop powered up in.
     sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-        .clk0   (clk),
+        .clk0   (macro_clk),
         .csb0   (~enable),
         .web0   (~write),
         .wmask0 (1'b1),
         .addr0  (address),
         .din0   (write_data),
         .dout0  (macro_dout0),
-        .clk1   (clk),
+        .clk1   (1'b1),
         .csb1   (1'b1),
         .addr1  (10'd0),
         .dout1  (macro_dout1)
diff -ru a/rtl/fec_sram_256x32.v b/rtl/fec_sram_256x32.v
--- a/rtl/fec_sram_256x32.v
+++ b/rtl/fec_sram_256x32.v
@@ -1,7 +1,9 @@
-// Tile bank: one 256x32 macro on port 0, registered at its input and output pins
+// Tile bank: one 256x32 macro on port 0, registered at its input and output pins.
+// The macro's clock runs only in cycles whose access it latches, and port 1 has none.
 module fec_sram_256x32 (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
     input  wire        enable,
     input  wire        write,
     input  wire [3:0]  byte_mask,
@@ -31,33 +33,58 @@
     end
 
     always @(posedge clk) begin
-        port_write_n <= !write;
-        port_mask <= byte_mask;
-        port_address <= address;
-        port_data <= write_data;
+        if (enable) begin
+            port_write_n <= !write;
+            port_mask <= byte_mask;
+            port_address <= address;
+            port_data <= write_data;
+        end
     end
 
-    // Port 1 is held deselected, its clock tied to the port 0 clock.
+    // Macro clock
+    // The registered select opens the gate, so the macro sees a rising edge only where it
+    // latches an access. The macro charges its clock pins on every edge, selected or not.
+    wire macro_clk;
+
+    fec_clock_gate u_macro_gate (
+        .clk         (clk),
+        .enable      (!port_select_n),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
+    // Port 1 is held deselected with its clock tied high, which holds its wordline enable
+    // off whatever state its select flop powered up in.
     sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-        .clk0   (clk),
+        .clk0   (macro_clk),
         .csb0   (port_select_n),
         .web0   (port_write_n),
         .wmask0 (port_mask),
         .addr0  (port_address),
         .din0   (port_data),
         .dout0  (macro_dout0),
-        .clk1   (clk),
+        .clk1   (1'b1),
         .csb1   (1'b1),
         .addr1  (8'd0),
         .dout1  (macro_dout1)
     );
 
-    // The macro drives dout0 after the falling edge, so this register has half a
-    // period. It loads every cycle; the requester knows which cycle holds its word.
+    // Read data register
+    // The macro drives dout0 after the falling edge of the cycle after the read, so this
+    // register has half a period. It loads only then, and the requester knows that cycle.
+    reg read_pending;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
-            read_data <= 32'd0;
+            read_pending <= 1'b0;
         else
+            read_pending <= !port_select_n && port_write_n;
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            read_data <= 32'd0;
+        else if (read_pending)
             read_data <= macro_dout0;
     end
 
diff -ru a/rtl/fec_tile.v b/rtl/fec_tile.v
--- a/rtl/fec_tile.v
+++ b/rtl/fec_tile.v
@@ -10,6 +10,7 @@
 ) (
     input  wire                 clk,
     input  wire                 rst_n,
+    input  wire                 scan_en,
 
     // sweep
     input  wire                 sweep_start,
@@ -698,6 +699,7 @@
     fec_sram_256x32 u_bank0 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[0]),
         .write      (bank_write[0]),
         .byte_mask  (bank_mask[3:0]),
@@ -709,6 +711,7 @@
     fec_sram_256x32 u_bank1 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[1]),
         .write      (bank_write[1]),
         .byte_mask  (bank_mask[7:4]),
@@ -720,6 +723,7 @@
     fec_sram_256x32 u_bank2 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[2]),
         .write      (bank_write[2]),
         .byte_mask  (bank_mask[11:8]),
@@ -731,6 +735,7 @@
     fec_sram_256x32 u_bank3 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[3]),
         .write      (bank_write[3]),
         .byte_mask  (bank_mask[15:12]),
@@ -742,6 +747,7 @@
     fec_sram_256x32 u_bank4 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[4]),
         .write      (bank_write[4]),
         .byte_mask  (bank_mask[19:16]),
@@ -753,6 +759,7 @@
     fec_sram_256x32 u_bank5 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[5]),
         .write      (bank_write[5]),
         .byte_mask  (bank_mask[23:20]),
@@ -764,6 +771,7 @@
     fec_sram_256x32 u_bank6 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[6]),
         .write      (bank_write[6]),
         .byte_mask  (bank_mask[27:24]),
@@ -775,6 +783,7 @@
     fec_sram_256x32 u_bank7 (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .enable     (bank_enable[7]),
         .write      (bank_write[7]),
         .byte_mask  (bank_mask[31:28]),
diff -ru a/rtl/gansu_fec.v b/rtl/gansu_fec.v
--- a/rtl/gansu_fec.v
+++ b/rtl/gansu_fec.v
@@ -348,6 +348,7 @@
     ) u_tile (
         .clk             (core_clk),
         .rst_n           (core_xrst_n),
+        .scan_en         (scan_en),
         .sweep_start     (sweep_start),
         .sweep_half      (sweep_half),
         .sweep_group     (sweep_group),
@@ -383,6 +384,7 @@
     ) u_flags (
         .clk             (core_clk),
         .rst_n           (core_xrst_n),
+        .scan_en         (scan_en),
         .flag_fill_valid (flag_fill_valid),
         .flag_fill_ready (flag_fill_ready),
         .flag_fill_half  (flag_fill_half),
