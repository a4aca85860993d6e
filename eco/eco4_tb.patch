--- a/tb/gansu_fec_tb.sv
+++ b/tb/gansu_fec_tb.sv
@@ -1362,6 +1362,9 @@
     int rs_generator [0:64];
     bit gf_ready = 1'b0;
     int erased_first = 0;
+    int second_first = 0;
+    bit column_wrong [0:254];
+    bit column_erased [0:254];
 
     function automatic int gf_mul(input int a, input int b);
         if (a == 0 || b == 0) return 0;
@@ -1413,8 +1416,13 @@
     endfunction
 
     // A 256-row frame with PAD from the seed and no puncturing. Every row is
-    // a codeword whose 64 application columns from erased_first on hold wrong
-    // bytes and are flagged, so each row is corrected at rho = 64.
+    // a codeword with wrong bytes in 64 application columns, all flagged, so
+    // each row is corrected at rho = 64. By default (+columns=run) they are the
+    // 64 columns from erased_first on. +columns=bank takes every application
+    // column of bank +bank (c mod 8), then those of the next banks, and
+    // +columns=two_runs 32 columns from erased_first and 32 from second_first.
+    // +errors=E (up to 32) leaves the first E of them unflagged and the last E
+    // unchanged, so rho + 2E stays at 64.
     task automatic build_erasure_frame(output bit built);
         logic [31:0] state;
         int          data [0:254];
@@ -1423,6 +1431,14 @@
         int          offset;
         int          bad;
         logic [7:0]  value;
+        string       pattern;
+        int          bank;
+        int          errors;
+        int          chosen [0:63];
+        int          count;
+        int          column_bank [0:7];
+        string       erased_list;
+        string       error_list;
 
         if (!gf_ready) gf_setup();
         case_name = "stage2_budget";
@@ -1433,15 +1449,58 @@
         stripes = rows / 16;
         frame_words = 255 * rows / 8;
         bitmap_words = 255 * rows / 64;
-        erased_first = 127 - pad;
+        pattern = "run";
+        void'($value$plusargs("columns=%s", pattern));
+        bank = seed % 8;
+        void'($value$plusargs("bank=%d", bank));
+        errors = 0;
+        void'($value$plusargs("errors=%d", errors));
+        erased_first = pattern == "two_runs" ? 0 : 127 - pad;
         void'($value$plusargs("erased_first=%d", erased_first));
-        if (pad < 0 || pad > 190 || erased_first < 0 || erased_first + 64 > 191 - pad) begin
-            fail($sformatf("%s: erased columns %0d to %0d outside the application columns of PAD %0d", case_name,
-                           erased_first, erased_first + 63, pad));
-            built = 1'b0;
+        second_first = 159 - pad;
+        void'($value$plusargs("second_first=%d", second_first));
+        built = 1'b0;
+        if (pad < 0 || pad > 127 || errors < 0 || errors > 32 || bank < 0 || bank > 7) begin
+            fail($sformatf("%s: PAD %0d, %0d errors, bank %0d: PAD 0 to 127, errors 0 to 32, bank 0 to 7",
+                           case_name, pad, errors, bank));
             return;
         end
 
+        // columns in the order that errors take them
+        count = 0;
+        case (pattern)
+            "run": begin
+                for (int i = 0; i < 64; i++) chosen[count++] = erased_first + i;
+            end
+            "two_runs": begin
+                for (int i = 0; i < 32; i++) chosen[count++] = erased_first + i;
+                for (int i = 0; i < 32; i++) chosen[count++] = second_first + i;
+            end
+            "bank": begin
+                for (int k = 0; k < 8; k++)
+                    for (int column = (bank + k) % 8; column < 191 - pad && count < 64; column += 8)
+                        chosen[count++] = column;
+            end
+            default: begin
+                fail($sformatf("%s: unknown +columns=%s", case_name, pattern));
+                return;
+            end
+        endcase
+        for (int column = 0; column < 255; column++) begin
+            column_wrong[column] = 1'b0;
+            column_erased[column] = 1'b0;
+        end
+        for (int i = 0; i < 64; i++) begin
+            if (chosen[i] < 0 || chosen[i] >= 191 - pad || column_wrong[chosen[i]]) begin
+                fail($sformatf("%s: column %0d twice or outside the application columns of PAD %0d (erased_first %0d, second_first %0d)",
+                               case_name, chosen[i], pad, erased_first, second_first));
+                return;
+            end
+            column_wrong[chosen[i]] = 1'b1;
+        end
+        for (int i = 64 - errors; i < 64; i++) column_wrong[chosen[i]] = 1'b0;
+        for (int i = errors; i < 64 - errors; i++) column_erased[chosen[i]] = 1'b1;
+
         params[0] = 32'h6200_0000;
         params[1] = 32'h6300_0000;
         params[2] = 32'(pad) << 8;
@@ -1477,7 +1536,7 @@
                 offset = column * rows + row;
                 value = 8'(data[column]);
                 expected_frame[offset / 8][8 * (offset % 8) +: 8] = value;
-                if (column >= erased_first && column < erased_first + 64) begin
+                if (column_wrong[column]) begin
                     state = state ^ (state << 13);
                     state = state ^ (state >> 17);
                     state = state ^ (state << 5);
@@ -1489,7 +1548,7 @@
 
         // every row of each erased column flagged
         for (int i = 0; i < bitmap_words; i++)
-            bitmap_in[i] = (i * 64 / rows >= erased_first && i * 64 / rows < erased_first + 64) ? '1 : '0;
+            bitmap_in[i] = column_erased[i * 64 / rows] ? '1 : '0;
 
         for (int i = 0; i < frame_words; i++) memory.frame_words[i] = initial_frame[i];
         for (int i = 0; i < bitmap_words; i++) memory.bitmap_words[i] = bitmap_in[i];
@@ -1509,8 +1568,26 @@
             if (!row_is_codeword(row)) bad++;
         check(bad == 0, $sformatf("%s: rows 0, 85, 170 and 255 of the built frame are codewords", case_name),
               $sformatf("%0d rows are not", bad));
-        $display("%s: %0d rows, PAD %0d, PUNC 0, columns %0d to %0d erased in every row", case_name, rows, pad,
-                 erased_first, erased_first + 63);
+        if (pattern == "run" && errors == 0) begin
+            $display("%s: %0d rows, PAD %0d, PUNC 0, columns %0d to %0d erased in every row", case_name, rows, pad,
+                     erased_first, erased_first + 63);
+        end else begin
+            erased_list = "";
+            error_list = "";
+            for (int b = 0; b < 8; b++) column_bank[b] = 0;
+            for (int column = 0; column < 255; column++) begin
+                if (column_erased[column]) erased_list = $sformatf("%s %0d", erased_list, column);
+                else if (column_wrong[column]) error_list = $sformatf("%s %0d", error_list, column);
+                if (column_wrong[column]) column_bank[column % 8]++;
+            end
+            $display("%s: %0d rows, PAD %0d, PUNC 0, %0d columns erased and %0d in error in every row (+columns=%s)",
+                     case_name, rows, pad, 64 - 2 * errors, errors, pattern);
+            $display("     erased:%s", erased_list);
+            if (errors > 0) $display("     in error:%s", error_list);
+            $display("     corrections a row in banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", column_bank[0],
+                     column_bank[1], column_bank[2], column_bank[3], column_bank[4], column_bank[5], column_bank[6],
+                     column_bank[7]);
+        end
         built = bad == 0;
     endtask
 
@@ -3492,7 +3569,9 @@
     // read data and B 2 cycles after the request and the last W beat. +mem=bubbles
     // holds rvalid low in 60% of cycles at a read latency of 64, and +mem=late
     // answers the data read of column 0 of stripe 2 (+late_column, +late_stripe)
-    // 265 cycles late.
+    // 265 cycles late. +mem=keep keeps up: every ready high, read data 64 cycles
+    // after the AR and B 2 cycles after the last W beat, so the stripes must be
+    // written back at the exact period however the corrections crowd the banks.
     task automatic test_stage2_budget();
         string       mem;
         int          late_stripe;
@@ -3527,6 +3606,10 @@
                 memory.stall_cycles = 265;
                 extra = 265;
             end
+            "keep": begin
+                memory.read_latency = 64;
+                memory.write_latency = 2;
+            end
             default: begin
                 fail($sformatf("stage2_budget: unknown +mem=%s", mem));
                 return;
@@ -3545,6 +3628,7 @@
         if (mem == "late")
             check(memory.stall_seen, $sformatf("%s: the read of column %0d of stripe %0d answered 265 cycles late",
                                                case_name, late_column, late_stripe));
+        if (mem == "keep") check_period();
     endtask
 
     // A START written while BUSY, in a transfer that apb_rst_n alone holds by
--- /dev/null
+++ b/tb/tile_stalls.sv
@@ -0,0 +1,114 @@
+// Correction stalls at the tile's lane ports, bound into the RTL for a figure of each run
+`timescale 1ns/1ps
+
+// A burst is one row's corrections from a lane, offered back to back from its first
+// corr_valid until the last one is taken. A stall cycle has corr_valid high and
+// corr_ready low.
+module tile_stall_monitor #(
+    parameter LANES = 1
+) (
+    input logic               clk,
+    input logic               rst_n,
+    input logic [LANES-1:0]   corr_valid,
+    input logic [LANES-1:0]   corr_ready,
+    input logic [LANES-1:0]   corr_half,
+    input logic [4*LANES-1:0] corr_row
+);
+
+    int     bursts [LANES];
+    longint corrections [LANES];
+    longint stall_cycles [LANES];
+    int     longest_run [LANES];
+    int     most_in_burst [LANES];
+    int     longest_burst [LANES];
+
+    bit     in_burst [LANES];
+    logic   [4:0] burst_row [LANES];
+    int     run [LANES];
+    int     burst_stalls [LANES];
+    int     burst_cycles [LANES];
+
+    initial begin
+        for (int n = 0; n < LANES; n++) begin
+            bursts[n] = 0;
+            corrections[n] = 0;
+            stall_cycles[n] = 0;
+            longest_run[n] = 0;
+            most_in_burst[n] = 0;
+            longest_burst[n] = 0;
+            in_burst[n] = 1'b0;
+        end
+    end
+
+    function automatic void close_burst(input int n);
+        if (!in_burst[n]) return;
+        in_burst[n] = 1'b0;
+        bursts[n]++;
+        if (burst_stalls[n] > most_in_burst[n]) most_in_burst[n] = burst_stalls[n];
+        if (burst_cycles[n] > longest_burst[n]) longest_burst[n] = burst_cycles[n];
+    endfunction
+
+    always @(posedge clk) begin
+        logic [4:0] row;
+
+        if (!rst_n) begin
+            for (int n = 0; n < LANES; n++) in_burst[n] = 1'b0;
+        end else begin
+            for (int n = 0; n < LANES; n++) begin
+                row = {corr_half[n], corr_row[4*n +: 4]};
+                if (!corr_valid[n] || row != burst_row[n]) close_burst(n);
+                if (corr_valid[n]) begin
+                    if (!in_burst[n]) begin
+                        in_burst[n] = 1'b1;
+                        burst_row[n] = row;
+                        run[n] = 0;
+                        burst_stalls[n] = 0;
+                        burst_cycles[n] = 0;
+                    end
+                    burst_cycles[n]++;
+                    if (corr_ready[n]) begin
+                        corrections[n]++;
+                        run[n] = 0;
+                    end else begin
+                        stall_cycles[n]++;
+                        burst_stalls[n]++;
+                        run[n]++;
+                        if (run[n] > longest_run[n]) longest_run[n] = run[n];
+                    end
+                end
+            end
+        end
+    end
+
+    // The bench targets that bind this file look for the summary line.
+    final begin
+        int run_max;
+        int burst_max;
+        int span_max;
+
+        run_max = 0;
+        burst_max = 0;
+        span_max = 0;
+        for (int n = 0; n < LANES; n++) begin
+            close_burst(n);
+            $display("tile stalls lane %0d: %0d bursts, %0d corrections, %0d stall cycles, longest stall run %0d, most stall cycles in a burst %0d, longest burst %0d cycles",
+                     n, bursts[n], corrections[n], stall_cycles[n], longest_run[n], most_in_burst[n], longest_burst[n]);
+            if (longest_run[n] > run_max) run_max = longest_run[n];
+            if (most_in_burst[n] > burst_max) burst_max = most_in_burst[n];
+            if (longest_burst[n] > span_max) span_max = longest_burst[n];
+        end
+        $display("tile stalls: %0d lanes, longest stall run %0d cycles, most stall cycles in a burst %0d, longest burst %0d cycles",
+                 LANES, run_max, burst_max, span_max);
+    end
+
+endmodule
+
+
+bind fec_tile tile_stall_monitor #(.LANES(LANES)) u_stall_monitor (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .corr_valid (corr_valid),
+    .corr_ready (corr_ready),
+    .corr_half  (corr_half),
+    .corr_row   (corr_row)
+);
