--- a/tb/gansu_fec_tb.sv
+++ b/tb/gansu_fec_tb.sv
@@ -422,6 +422,7 @@
     localparam logic [31:0] AXI_ERR    = 32'h04;
     localparam logic [31:0] ABORTED    = 32'h08;
     localparam logic [31:0] CORE_READY = 32'h10;
+    localparam logic [31:0] START_REFUSED = 32'h20;
 
     localparam logic [31:0] START  = 32'h1;
     localparam logic [31:0] IRQ_EN = 32'h2;
@@ -713,14 +714,21 @@
         end
     end
 
-    // read data is zero outside the access phase of a read
+    // read data is zero outside the access phase of a read, and PSLVERR low
+    // outside an access phase
     bit prdata_error_seen = 1'b0;
+    bit pslverr_error_seen = 1'b0;
     always @(posedge apb_clk) begin
         if (apb_armed && (!(apb_psel && apb_penable && !apb_pwrite) || inject == "prdata") && apb_prdata != 32'h0
             && !prdata_error_seen) begin
             prdata_error_seen <= 1'b1;
             fail($sformatf("apb_prdata %08x outside a read's access phase", apb_prdata));
         end
+        if (apb_armed && (!(apb_psel && apb_penable) || inject == "pslverr_phase") && apb_pslverr
+            && !pslverr_error_seen) begin
+            pslverr_error_seen <= 1'b1;
+            fail("apb_pslverr high outside an access phase");
+        end
     end
 
     // ------------------------------------------------------------------
@@ -763,6 +771,28 @@
     int          start_edge = -1;
     int          read_sample_edge = -1;
 
+    // START_REFUSED and IRQ_EN after a START. The block takes the refusal at
+    // the last edge that samples the transfer: CORE_READY low there refuses
+    // it for sure, and a block known to be idle and ready takes it, unless
+    // CORE_READY is low again at the completing edge, which loses it. A START
+    // that may meet BUSY leaves the outcome open until STATUS and CTRL are
+    // read again.
+    localparam int START_OPEN = 0;
+    localparam int START_TAKEN = 1;
+    localparam int START_REFUSED_SEEN = 2;
+
+    int          start_verdict = START_OPEN;
+    int          core_ready_edges = 0;
+    bit          irq_enable_known = 1'b1;
+    bit          refused_model = 1'b0;
+    bit          refused_known = 1'b1;
+    int          refused_reads_checked = 0;
+    bit          refused_error_seen = 1'b0;
+    int          starts_refused = 0;
+    int          starts_lost = 0;
+    // set by the tests after a START that they refuse on purpose
+    bit          refused_due = 1'b0;
+
     always @(posedge irq_done) begin
         if (apb_armed && apb_rst_n) begin
             irq_rises++;
@@ -792,14 +822,24 @@
 
     always @(negedge apb_rst_n) begin
         irq_enable = 1'b0;
+        irq_enable_known = 1'b1;
         status_seen = 32'h0;
         flags_known = 1'b1;
         start_settling = 1'b0;
         abort_raise = 1'b0;
         reset_in_cycle = 1'b1;
+        refused_model = 1'b0;
+        refused_known = 1'b1;
+        refused_due = 1'b0;
     end
 
-    always @(negedge core_rst_n) abort_raise = 1'b1;
+    realtime     core_fall_time = 0.0;
+
+    always @(negedge core_rst_n) begin
+        abort_raise = 1'b1;
+        core_ready_edges = 0;
+        core_fall_time = $realtime;
+    end
 
     // irq_done changes only just after a rising edge of apb_clk, once, and
     // during an APB reset only to fall
@@ -820,7 +860,7 @@
     end
 
     // In cycle n + 1 irq_done must equal (DONE or ABORTED) and IRQ_EN as held
-    // in cycle n. IRQ_EN follows the CTRL writes that end without PSLVERR. DONE
+    // in cycle n. IRQ_EN follows the CTRL writes that are not refused. DONE
     // and ABORTED are known at each STATUS read, and between reads only while
     // no frame runs, since then only a write or a reset changes them. The first
     // read to return DONE may have sampled the cycle in which the frame's end
@@ -841,7 +881,15 @@
 
         // the cycle just ended
         if (apb_armed && apb_rst_n && !reset_in_cycle) begin
-            if (status_read) begin
+            if (status_read && refused_known) begin
+                refused_reads_checked++;
+                if (apb_prdata[5] !== refused_model && !refused_error_seen) begin
+                    refused_error_seen = 1'b1;
+                    fail($sformatf("STATUS reads %08x, START_REFUSED %0d where the transfers left %0d",
+                                   apb_prdata, apb_prdata[5], refused_model));
+                end
+            end
+            if (status_read && (irq_enable_known || (apb_prdata & (DONE | ABORTED)) == 0)) begin
                 due = (apb_prdata & (DONE | ABORTED)) != 0 && irq_enable;
                 arriving = apb_prdata[1] && !(flags_known && status_seen[1]);
                 irq_reads_checked++;
@@ -849,7 +897,7 @@
                     irq_mismatch($sformatf("irq_done %b in the access cycle of a STATUS read of %08x with IRQ_EN %0d",
                                            irq_sample, apb_prdata, irq_enable));
             end else if (ctrl_read) begin
-                if (apb_prdata[1] != irq_enable)
+                if (irq_enable_known && apb_prdata[1] != irq_enable)
                     irq_mismatch($sformatf("CTRL reads IRQ_EN %0d where the writes left %0d", apb_prdata[1], irq_enable));
                 if (!apb_prdata[1] || irq_due_known) begin
                     due = apb_prdata[1] && irq_due;
@@ -871,12 +919,18 @@
             read_sample_edge = apb_edges - 2;
             status_seen = apb_prdata;
             flags_known = !apb_prdata[0];
+            refused_model = apb_prdata[5];
+            refused_known = 1'b1;
         end
-        if (!apb_rst_n) begin
+        if (ctrl_read && !irq_enable_known) begin
+            irq_enable = apb_prdata[1];
+            irq_enable_known = 1'b1;
+        end
+        if (!apb_rst_n || (flags_known && (status_seen & (DONE | ABORTED)) == 0)) begin
             irq_due_known = 1'b1;
             irq_due = 1'b0;
         end else begin
-            irq_due_known = flags_known || !irq_enable;
+            irq_due_known = irq_enable_known && (flags_known || !irq_enable);
             irq_due = flags_known && (status_seen & (DONE | ABORTED)) != 0 && irq_enable;
         end
         if (start_settling) begin
@@ -884,30 +938,84 @@
             flags_known = 1'b0;
         end
 
+        // CORE_READY rises at the second edge after core_rst_n is released
+        if (!core_rst_n) core_ready_edges = 0;
+        else if (core_ready_edges < 3) core_ready_edges++;
+
+        // a START judged at an edge that samples it
+        if (apb_psel && !(apb_penable && apb_pready) && apb_pwrite && apb_paddr[11:2] == REG_CTRL[11:2]
+            && apb_pwdata[0]) begin
+            if (core_ready_edges < 3) start_verdict = START_REFUSED_SEEN;
+            else if (flags_known && !status_seen[0]) start_verdict = START_TAKEN;
+            else start_verdict = START_OPEN;
+        end
+
         // writes take effect from the cycle that starts at this edge
         if (complete && apb_pwrite) begin
             write_end_edge = apb_edges;
             write_end_time = $realtime;
             if (apb_paddr[11:2] == REG_CTRL[11:2] && !apb_pslverr) begin
-                irq_enable = apb_pwdata[1];
-                if (apb_pwdata[0]) begin
-                    start_edge = apb_edges;
-                    status_seen = BUSY | CORE_READY;
-                    flags_known = 1'b1;
-                    start_settling = 1'b1;
-                    abort_raise = 1'b0;
+                if (!apb_pwdata[0]) begin
+                    irq_enable = apb_pwdata[1];
+                    irq_enable_known = 1'b1;
+                end else if (start_verdict == START_TAKEN) begin
+                    irq_enable = apb_pwdata[1];
+                    irq_enable_known = 1'b1;
+                    refused_known = 1'b1;
+                    if (!core_rst_n) begin
+                        starts_lost++;
+                        refused_model = 1'b1;
+                    end else begin
+                        start_edge = apb_edges;
+                        status_seen = BUSY | CORE_READY;
+                        flags_known = 1'b1;
+                        start_settling = 1'b1;
+                        abort_raise = 1'b0;
+                        refused_model = 1'b0;
+                    end
+                end else if (start_verdict == START_REFUSED_SEEN) begin
+                    starts_refused++;
+                    refused_model = inject != "refused_model";
+                    refused_known = 1'b1;
+                end else begin
+                    if (apb_pwdata[1] != irq_enable) irq_enable_known = 1'b0;
+                    flags_known = 1'b0;
+                    refused_known = 1'b0;
                 end
             end
-            if (apb_paddr[11:2] == REG_STATUS[11:2] && !apb_pslverr)
+            if (apb_paddr[11:2] == REG_STATUS[11:2] && !apb_pslverr) begin
                 status_seen = status_seen & ~(apb_pwdata & (DONE | ABORTED));
+                if (apb_pwdata[5]) begin
+                    refused_model = 1'b0;
+                    refused_known = 1'b1;
+                end
+            end
         end
         reset_in_cycle = 1'b0;
     end
 
+    // prdata and pslverr come from flip-flops, so they change only just after
+    // a rising edge of apb_clk, never with the bus inputs or a reset
+    realtime apb_fall_time = 0.0;
+    bit      flop_error_seen = 1'b0;
+
+    always @(negedge apb_clk) apb_fall_time = $realtime;
+
+    always @(apb_prdata or apb_pslverr) begin
+        if (apb_armed && $realtime - (inject == "flop_outputs" ? apb_fall_time : apb_edge_time) > 1.0
+            && !flop_error_seen) begin
+            flop_error_seen = 1'b1;
+            fail($sformatf("apb_prdata or apb_pslverr changed %0.3f ns after the rising edge of apb_clk",
+                           $realtime - apb_edge_time));
+        end
+    end
+
     // ------------------------------------------------------------------
     // APB master
 
     longint  transfer_end_cycle = 0;
+    realtime setup_edge_time = 0.0;
+    realtime complete_edge_time = 0.0;
 
     bit          apb_busy = 1'b0;
     bit          apb_request_write = 1'b0;
@@ -943,10 +1051,12 @@
         apb_paddr = apb_request_addr;
         apb_pwdata = apb_request_write ? apb_request_data : 32'h0;
         @(posedge apb_clk);
+        setup_edge_time = $realtime;
         @(negedge apb_clk);
         apb_penable = 1'b1;
         forever begin
             @(posedge apb_clk);
+            complete_edge_time = $realtime;
             if (apb_pready) break;
             waited++;
             if (waited > 64) begin
@@ -1170,6 +1280,7 @@
         irq_expect = inject == "irq" ? 0 : 1;
         apb_write(REG_CTRL, START | IRQ_EN);
         start_cycle = transfer_end_cycle;
+        refused_due = 1'b0;
     endtask
 
     // back-pressure everywhere, the longest latency and a 4,000-cycle stall on
@@ -1297,7 +1408,7 @@
     task automatic check_results();
         logic [31:0] status;
 
-        status = DONE | CORE_READY | (params[9] != 0 ? AXI_ERR : 32'h0);
+        status = DONE | CORE_READY | (params[9] != 0 ? AXI_ERR : 32'h0) | (refused_due ? START_REFUSED : 32'h0);
         expect_register(REG_STATUS, status, $sformatf("%s: STATUS", case_name));
         expect_register(REG_CORRECTED, params[3], $sformatf("%s: CORRECTED", case_name));
         expect_register(REG_FAILED, params[4], $sformatf("%s: FAILED", case_name));
@@ -1341,6 +1452,7 @@
     localparam int SERVE_RESULTS = 3;
     localparam int SERVE_PROGRAM = 4;
     localparam int SERVE_PARTIAL = 5;
+    localparam int SERVE_FRAME = 6;
 
     bit    service_busy = 1'b0;
     int    service_command = 0;
@@ -1364,6 +1476,10 @@
             SERVE_RESULTS: check_results();
             SERVE_PROGRAM: program_descriptor();
             SERVE_PARTIAL: check_partial_memory();
+            SERVE_FRAME:   begin
+                check_frame_memory();
+                check_traffic();
+            end
             default:       fail("unknown service request");
         endcase
         service_busy = 1'b0;
@@ -1461,7 +1577,8 @@
         start_frame();
         first_start = write_end_time;
         changes = irq_changes;
-        apb_write(REG_CTRL, START, 1'b1);
+        apb_write(REG_CTRL, START);
+        refused_due = 1'b1;
         expect_steady(changes, 1'b0, "START with IRQ_EN clear while BUSY: irq_done stays low");
         expect_register(REG_CTRL, IRQ_EN, "START while BUSY: IRQ_EN kept");
         finish_frame_polled("small");
@@ -1473,7 +1590,9 @@
         expect_steady(changes, 1'b1, "W1C of ABORTED while clear: irq_done stays high");
         apb_write(REG_STATUS, 32'h0);
         expect_steady(changes, 1'b1, "STATUS write of zeros: irq_done stays high");
+        // bit 5 among them clears START_REFUSED
         apb_write(REG_STATUS, ~(DONE | ABORTED));
+        refused_due = 1'b0;
         expect_steady(changes, 1'b1, "STATUS write of ones to the other bits: irq_done stays high");
         apb_write(REG_FRAME_BASE, params[0]);
         apb_write(REG_GEOMETRY, params[2]);
@@ -1509,6 +1628,7 @@
         changes = irq_changes;
         apb_write(REG_CTRL, START | IRQ_EN, 1'b0, 1'b1);
         start_cycle = transfer_end_cycle;
+        refused_due = 1'b0;
         expect_change(changes, 1'b0, "START: irq_done falls one cycle after the write");
         finish_frame_polled("small again", 1);
         serve(SERVE_RESULTS);
@@ -1530,6 +1650,8 @@
         int          first;
         int          previous;
         logic [31:0] unused;
+        logic [31:0] status;
+        bit          slverr;
         bit          refused;
 
         serve(SERVE_LOAD, "small");
@@ -1580,19 +1702,27 @@
         changes = irq_changes;
         core_reset(16);
         check(irq_done && irq_changes == changes, "core reset with no frame running: irq_done unchanged");
-        apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+        apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
         start_cycle = transfer_end_cycle;
-        if (refused) $display("     START in the first APB cycle after the core reset: PSLVERR");
+        check(!slverr, "START in the first APB cycle after the core reset: no PSLVERR");
+        apb_read(REG_STATUS, status);
+        refused = (status & START_REFUSED) != 0;
+        if (refused) $display("     START in the first APB cycle after the core reset: refused, STATUS %08x", status);
         else $display("     START in the first APB cycle after the core reset: accepted");
 
         // CORE_READY may still be low, and then the START is refused and changes nothing
         if (refused) begin
-            poll_status(32'hFF, ABORTED | CORE_READY, 20, first, previous);
+            refused_due = 1'b1;
+            poll_status(32'hFF, ABORTED | CORE_READY | START_REFUSED, 20, first, previous);
             check(first >= 0 && irq_done && irq_changes == changes,
                   "START refused after the core reset: ABORTED and irq_done kept until CORE_READY");
-            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
             start_cycle = transfer_end_cycle;
-            check(!refused, "START in the first cycle after CORE_READY is seen: accepted");
+            apb_read(REG_STATUS, status);
+            check(!slverr && (status & (BUSY | START_REFUSED)) == BUSY,
+                  "START in the first cycle after CORE_READY is seen: accepted, START_REFUSED cleared",
+                  $sformatf("PSLVERR %0d, STATUS %08x", slverr, status));
+            refused_due = 1'b0;
         end
         expect_change(changes, 1'b0, "START after the core reset: irq_done falls one cycle after the write");
         finish_frame_polled("START after a core reset");
@@ -1610,7 +1740,7 @@
         bit          first_low;
         int          changes;
         logic [31:0] unused;
-        bit          refused;
+        bit          slverr;
 
         serve(SERVE_LOAD, "small");
         if (!case_loaded) return;
@@ -1646,7 +1776,7 @@
         irq_expect = 1;
         apb_rst_n = 1'b1;
         fork
-            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
             begin
                 @(posedge apb_clk);
                 @(negedge apb_clk);
@@ -1655,7 +1785,7 @@
         join
         start_cycle = transfer_end_cycle;
         check(first_low, "APB reset: irq_done low in the first cycle after it");
-        check(!refused, "START in the first cycle after the APB reset: accepted");
+        check(!slverr, "START in the first cycle after the APB reset: no PSLVERR");
         expect_steady(changes, 1'b0, "START after the APB reset: irq_done stays low");
         expect_register(REG_STATUS, BUSY | CORE_READY, "START after the APB reset: BUSY");
         finish_frame_polled("START after an APB reset");
@@ -1667,6 +1797,410 @@
         check_irq_coverage();
     endtask
 
+    // ------------------------------------------------------------------
+    // START_REFUSED
+
+    // Unmapped writes with START set, at addresses whose word bits are those
+    // of CTRL, and with every bit set at the matching STATUS aliases. Each
+    // completes with PSLVERR and changes nothing.
+    task automatic unmapped_starts();
+        logic [11:0] aliases [0:3];
+
+        aliases = '{12'h020, 12'h040, 12'h100, 12'h800};
+        foreach (aliases[i]) begin
+            apb_write(aliases[i] | REG_STATUS, 32'hFFFF_FFFF, 1'b1);
+            apb_write(inject == "unmapped_alias" && i == 0 ? REG_CTRL : aliases[i], START | IRQ_EN,
+                      inject != "unmapped_start");
+        end
+    endtask
+
+    task automatic check_refused_coverage();
+        check(refused_reads_checked > 0,
+              $sformatf("START_REFUSED checked on %0d STATUS reads, over %0d refused and %0d lost STARTs",
+                        refused_reads_checked, starts_refused, starts_lost));
+    endtask
+
+    // A START refused while the core is in reset and while BUSY completes
+    // without PSLVERR, leaves IRQ_EN alone and sets START_REFUSED, which stays
+    // until a write of 1 to it, an accepted START or an APB reset, and never
+    // raises irq_done. Then the two transfers held by pready through an APB
+    // reset: a START with both resets, and an unmapped read.
+    task automatic test_start_refused();
+        int          changes;
+        logic [31:0] value;
+        bit          slverr;
+        longint      released;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+        irq_expect = 0;
+
+        // core in reset, where writes without START are still taken
+        apb_write(REG_CTRL, 32'h0);
+        core_rst_n = 1'b0;
+        wait_status(CORE_READY, 32'h0, 50, "core reset: CORE_READY low");
+        memory.quiet_from = core_cycle;
+        apb_write(REG_CTRL, IRQ_EN);
+        apb_write(REG_GEOMETRY, params[2] | 32'h1);
+        expect_register(REG_CTRL, IRQ_EN, "core reset: CTRL write without START taken");
+        expect_register(REG_GEOMETRY, geometry_readback | 32'h1, "core reset: GEOMETRY write with bit 0 set taken");
+        apb_write(REG_CTRL, 32'h0);
+        apb_write(REG_GEOMETRY, params[2]);
+        expect_register(REG_STATUS, 32'h0, "core reset: writes without START leave START_REFUSED clear");
+        unmapped_starts();
+        expect_register(REG_STATUS, 32'h0, "core reset: unmapped STARTs leave START_REFUSED clear");
+        changes = irq_changes;
+        apb_write(REG_CTRL, START | IRQ_EN);
+        expect_register(REG_CTRL, 32'h0, "START in core reset: IRQ_EN not written");
+        expect_register(REG_STATUS, START_REFUSED, "START in core reset: START_REFUSED set, not BUSY");
+        unmapped_starts();
+        expect_register(REG_STATUS, START_REFUSED, "core reset: unmapped STARTs and W1C keep START_REFUSED");
+        core_rst_n = 1'b1;
+        wait_status(CORE_READY, CORE_READY, 50, "core reset released: CORE_READY");
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY, "START_REFUSED kept over the core reset's release");
+
+        // idle and ready with START_REFUSED set
+        unmapped_starts();
+        core_cycles(400);
+        check(memory.reads_accepted == 0 && !memory.first_read_seen,
+              "START in core reset and unmapped STARTs: no frame starts");
+        memory.quiet_from = -1;
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY, "idle: unmapped STARTs and W1C keep START_REFUSED");
+        apb_write(REG_CTRL, ~START);
+        apb_write(REG_FRAME_BASE, 32'hFFFF_FFFF);
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY,
+                        "ones written to CTRL but START and to FRAME_BASE: START_REFUSED kept");
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        apb_cycles(4);
+        check(irq_done == (inject == "refused_irq") && irq_changes == changes,
+              "START_REFUSED set and IRQ_EN set: irq_done stays low");
+
+        // write-one-to-clear
+        apb_write(REG_STATUS, 32'h0);
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY, "STATUS write of 0: START_REFUSED kept");
+        apb_write(REG_STATUS, ~START_REFUSED);
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY,
+                        "STATUS write of ones to the other bits: START_REFUSED kept");
+        apb_write(REG_STATUS, START_REFUSED);
+        expect_register(REG_STATUS, CORE_READY, "W1C of START_REFUSED");
+        check(!irq_done && irq_changes == changes, "START_REFUSED set and cleared: irq_done stays low");
+
+        // refused while BUSY, and the frame still goes on to its done with nothing after it
+        start_frame();
+        expect_register(REG_STATUS, BUSY | CORE_READY, "START accepted: BUSY");
+        apb_write(REG_GEOMETRY, params[2] | 32'h1);
+        apb_write(REG_CTRL, IRQ_EN);
+        expect_register(REG_GEOMETRY, geometry_readback | 32'h1, "BUSY: GEOMETRY write with bit 0 set taken");
+        expect_register(REG_STATUS, BUSY | CORE_READY, "BUSY: writes without START leave START_REFUSED clear");
+        apb_write(REG_GEOMETRY, params[2]);
+        unmapped_starts();
+        expect_register(REG_STATUS, BUSY | CORE_READY, "BUSY: unmapped STARTs leave START_REFUSED clear");
+        apb_write(REG_CTRL, START);
+        refused_due = 1'b1;
+        expect_register(REG_CTRL, IRQ_EN, "START while BUSY: IRQ_EN not written");
+        expect_register(REG_STATUS, BUSY | CORE_READY | START_REFUSED, "START while BUSY: START_REFUSED set, still BUSY");
+        unmapped_starts();
+        expect_register(REG_STATUS, BUSY | CORE_READY | START_REFUSED, "BUSY: unmapped STARTs and W1C keep START_REFUSED");
+        wait_done();
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        memory.quiet_from = core_cycle;
+        core_cycles(400);
+        memory.quiet_from = -1;
+        expect_register(REG_STATUS, DONE | CORE_READY | START_REFUSED, "START refused while BUSY: no frame after the done");
+
+        // cleared by an accepted START, whose frame a core reset ends
+        start_frame();
+        expect_register(REG_STATUS, BUSY | CORE_READY, "accepted START clears START_REFUSED and DONE");
+        irq_expect = 0;
+        core_reset(16);
+        check_aborted("core reset after the accepted START");
+        apb_write(REG_STATUS, ABORTED);
+        expect_register(REG_STATUS, CORE_READY, "ABORTED cleared");
+
+        // A CTRL write of 0x3 in its access phase when both resets fall: the
+        // APB reset ends first, so the write completes while CORE_READY is low.
+        memory.clear_record();
+        memory.quiet_from = core_cycle;
+        @(negedge apb_clk);
+        fork
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, value, slverr, 1'b1);
+            begin
+                @(posedge apb_clk);
+                @(negedge apb_clk);
+                #(5.0);
+                core_rst_n = inject == "held_start";
+                apb_rst_n = 1'b0;
+                fork
+                    begin
+                        #(4.0 * apb_period);
+                        apb_rst_n = 1'b1;
+                        released = core_cycle;
+                    end
+                    begin
+                        #(16.0 * core_period);
+                        core_rst_n = 1'b1;
+                    end
+                join
+            end
+        join
+        check(!slverr && transfer_end_cycle > released,
+              "START held through both resets: completes after them without PSLVERR",
+              $sformatf("PSLVERR %0d, ended at core cycle %0d, APB reset released at %0d",
+                        slverr, transfer_end_cycle, released));
+        wait_status(CORE_READY, CORE_READY, 50, "both resets: CORE_READY");
+        expect_register(REG_CTRL, 32'h0, "START held through both resets: IRQ_EN not written");
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY,
+                        "START held through both resets: refused, START_REFUSED set");
+        core_cycles(400);
+        check(!memory.first_read_seen, "START held through both resets: no frame starts");
+        memory.quiet_from = -1;
+
+        // an unmapped read held through an APB reset, which clears START_REFUSED
+        @(negedge apb_clk);
+        fork
+            apb_transfer(1'b0, inject == "held_read" ? REG_STATUS : 12'h040, 32'h0, value, slverr, 1'b1);
+            begin
+                @(posedge apb_clk);
+                @(negedge apb_clk);
+                #(5.0);
+                apb_rst_n = inject == "no_apb_reset";
+                #(4.0 * apb_period);
+                apb_rst_n = 1'b1;
+                released = core_cycle;
+            end
+        join
+        check(slverr && value == 32'h0 && transfer_end_cycle > released,
+              "read of unmapped 040 held through the APB reset: completes after it with PSLVERR, reads 0",
+              $sformatf("PSLVERR %0d, read %08x, ended at core cycle %0d, APB reset released at %0d",
+                        slverr, value, transfer_end_cycle, released));
+        expect_register(REG_STATUS, CORE_READY, "APB reset clears START_REFUSED");
+        check(!irq_done, "START_REFUSED never raised irq_done");
+        check_irq_coverage();
+        check_refused_coverage();
+    endtask
+
+    // Core resets falling in each core_clk cycle from two APB cycles before a
+    // START transfer from idle, with IRQ_EN clear, to its end and one cycle
+    // after. A reset that falls before the setup edge refuses the START. One
+    // that falls between the setup and the completing edge loses it, and the
+    // write's IRQ_EN is taken. A later one aborts the frame it started. Each
+    // leaves exactly one of BUSY, ABORTED and START_REFUSED set.
+    task automatic core_reset_in_start();
+        logic [31:0] status;
+        logic [31:0] ctrl;
+        logic [31:0] unused;
+        logic [31:0] expected;
+        bit          slverr;
+        int          kind;
+        int          seen [0:2];
+        string       names [0:2];
+        string       label;
+        int          common;
+        realtime     anchor;
+
+        names = '{"refused", "lost", "aborted"};
+        seen = '{0, 0, 0};
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+
+        // every transfer starts at the same phase of core_clk, a whole number
+        // of common periods of the two clocks after the first
+        common = 1;
+        while (common < 64 && ((common * apb_period / core_period) - $floor(common * apb_period / core_period)) > 1.0e-6)
+            common++;
+        @(negedge apb_clk);
+        anchor = $realtime;
+        for (int d = 0; d < 16; d++) begin
+            apb_write(REG_STATUS, ABORTED | START_REFUSED);
+            apb_write(REG_CTRL, 32'h0);
+            memory.clear_record();
+            irq_expect = 0;
+            do @(negedge apb_clk);
+            while (int'(($realtime - anchor) / apb_period) % common != 0);
+            fork
+                begin
+                    repeat (2) @(negedge apb_clk);
+                    apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
+                end
+                begin
+                    core_cycles(d);
+                    core_reset(16, 0.3);
+                end
+            join
+            memory.quiet_from = core_cycle;
+            kind = core_fall_time < setup_edge_time ? 0 : core_fall_time < complete_edge_time ? 1 : 2;
+            if (inject == "lost" && kind == 1) kind = 2;
+            seen[kind]++;
+            expected = kind == 2 ? ABORTED : START_REFUSED;
+            label = $sformatf("core reset %0.1f ns from the START's setup edge (%0.1f ns to its completing edge)",
+                              core_fall_time - setup_edge_time, complete_edge_time - setup_edge_time);
+            wait_status(CORE_READY, CORE_READY, 50, {label, ": CORE_READY again"});
+            apb_read(REG_STATUS, status);
+            apb_read(REG_CTRL, ctrl);
+            check(!slverr && (status & (BUSY | DONE | ABORTED | START_REFUSED)) == expected
+                  && ctrl == (kind == 0 ? 32'h0 : IRQ_EN) && irq_done == (kind == 2),
+                  $sformatf("%0s: %0s, only %0s set, IRQ_EN %0d", label, names[kind],
+                            kind == 2 ? "ABORTED" : "START_REFUSED", kind != 0),
+                  $sformatf("PSLVERR %0d, STATUS %08x, CTRL %08x, irq_done %0d", slverr, status, ctrl, irq_done));
+            core_cycles(300);
+            if (kind != 2) check(!memory.first_read_seen, {label, ": no frame starts"});
+            memory.quiet_from = -1;
+        end
+        check(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
+              $sformatf("core resets around the START transfer: %0d refused, %0d lost, %0d aborted",
+                        seen[0], seen[1], seen[2]));
+        apb_write(REG_STATUS, ABORTED | START_REFUSED);
+    endtask
+
+    // A START placed in each apb_clk cycle around the end of a frame. BUSY
+    // falls at the edge at which DONE is set, one edge before irq_done rises,
+    // so a START whose setup edge comes later is accepted and runs the next
+    // frame, and one whose setup edge comes at that edge or before is refused.
+    // That edge is the first one a fixed delay after the frame's third-last
+    // write response. Each frame bounds the delay to within one apb_clk
+    // period, closer as the frames meet other phases of the two clocks, and
+    // the next START is placed from that response with the bounds learnt so
+    // far. The accepted offsets come first, since each of them runs the next
+    // frame, and a refused one needs a new START.
+    task automatic start_at_frame_end();
+        int          order [0:4];
+        logic [4:0]  covered;
+        int          target;
+        int          predicted;
+        int          trigger_edge;
+        realtime     trigger_time;
+        realtime     trigger_edge_time;
+        real         delay_low;
+        real         delay_high;
+        real         low;
+        int          setup_edge;
+        int          busy_edge;
+        int          offset;
+        int          frame;
+        int          waited;
+        bit          accepted;
+        bit          slverr;
+        realtime     last_response;
+        logic [31:0] unused;
+        logic [31:0] status;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        memory.read_latency = 64;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        order = '{1, 2, 0, -1, -2};
+        covered = 5'b0;
+        // a first guess: the synchronizer's edges and two write responses
+        delay_low = 4.0 * apb_period;
+        delay_high = 8.0 * apb_period;
+        accepted = 1'b1;
+        for (frame = 0; frame < (inject == "one_frame" ? 1 : 8); frame++) begin
+            target = 3;
+            for (int i = 4; i >= 0; i--)
+                if (!covered[order[i] + 2]) target = order[i];
+            if (target == 3) break;
+
+            waited = 0;
+            while (memory.writes_answered < expected_writes - 3 && waited < rows * 640 + 20000) begin
+                @(posedge core_clk);
+                waited++;
+            end
+            trigger_time = $realtime;
+            trigger_edge = apb_edges;
+            trigger_edge_time = apb_edge_time;
+            predicted = trigger_edge
+                        + int'($ceil((trigger_time + (delay_low + delay_high) / 2.0 - trigger_edge_time) / apb_period));
+            irq_expect = 2;
+            fork
+                begin
+                    // the frame's own checks once its last response is in, and fresh input for the next
+                    while (memory.writes_answered < expected_writes) @(posedge core_clk);
+                    last_response = memory.last_b_time;
+                    check(memory.write_outstanding == 0, $sformatf("frame %0d: every write answered", frame));
+                    check_start_latency();
+                    serve(SERVE_FRAME);
+                    serve(SERVE_LOAD, case_name);
+                    memory.clear_record();
+                end
+                begin
+                    do @(negedge apb_clk);
+                    while (apb_edges + 1 < predicted + target);
+                    setup_edge = apb_edges + 1;
+                    apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
+                end
+            join
+
+            waited = 0;
+            while (!(irq_done && irq_rise_edge > trigger_edge) && waited < 20) begin
+                @(negedge apb_clk);
+                waited++;
+            end
+            busy_edge = irq_rise_edge - (inject == "busy_edge" ? 0 : 1);
+            offset = setup_edge - busy_edge;
+            accepted = offset > 0;
+            low = trigger_edge_time + (busy_edge - 1 - trigger_edge) * apb_period - trigger_time;
+            if (low >= delay_high || low + apb_period <= delay_low) begin
+                delay_low = low;
+                delay_high = low + apb_period;
+            end else begin
+                if (low > delay_low) delay_low = low;
+                if (low + apb_period < delay_high) delay_high = low + apb_period;
+            end
+            $display("     frame %0d: START's setup edge %0d from BUSY's falling edge (%0d predicted), delay %0.1f to %0.1f ns",
+                     frame, offset, setup_edge - predicted, delay_low, delay_high);
+            if (offset >= -2 && offset <= 2) covered[offset + 2] = 1'b1;
+            check(irq_done && irq_rise_time - last_response <= 5.0 * apb_period,
+                  $sformatf("frame %0d: irq_done within 5 apb_clk cycles of the last write response", frame),
+                  $sformatf("irq_done %0d, %0.1f ns", irq_done, irq_rise_time - last_response));
+            apb_read(REG_STATUS, status);
+            check(!slverr && status == (accepted ? BUSY | CORE_READY : DONE | CORE_READY | START_REFUSED),
+                  $sformatf("START with its setup edge %0d from the edge where BUSY falls: %0s", offset,
+                            accepted ? "accepted, BUSY" : "refused, START_REFUSED set, DONE"),
+                  $sformatf("PSLVERR %0d, STATUS %08x", slverr, status));
+
+            if (accepted) begin
+                start_cycle = transfer_end_cycle;
+                refused_due = 1'b0;
+                irq_expect = 1;
+            end else begin
+                refused_due = 1'b1;
+                irq_expect = 0;
+                memory.quiet_from = core_cycle;
+                core_cycles(400);
+                check(!memory.first_read_seen, $sformatf("START refused at offset %0d: no frame starts", offset));
+                memory.quiet_from = -1;
+                expect_register(REG_CORRECTED, params[3], $sformatf("START refused at offset %0d: CORRECTED kept", offset));
+                expect_register(REG_FAILED, params[4], $sformatf("START refused at offset %0d: FAILED kept", offset));
+                if (&covered) break;
+                start_frame();
+                expect_register(REG_STATUS, BUSY | CORE_READY, $sformatf("START after the one refused at offset %0d: BUSY", offset));
+            end
+        end
+        check(&covered, "START placed at every offset from -2 to +2 of BUSY's falling edge",
+              $sformatf("offsets covered %b after %0d frames", covered, frame));
+        if (accepted) begin
+            wait_done();
+            check_start_latency();
+            serve(SERVE_RESULTS);
+            acknowledge_done();
+        end
+    endtask
+
+    // The two parts run alone as start_core_reset and start_frame_end.
+    task automatic test_start_races(input bit resets = 1'b1, input bit frame_end = 1'b1);
+        if (resets) core_reset_in_start();
+        if (fail_count > 0) return;
+        if (frame_end) start_at_frame_end();
+        check_irq_coverage();
+        check_refused_coverage();
+    endtask
+
     // last W beats of successive stripes, cycle for cycle, from stripe 2 on
     task automatic check_period();
         int     wrong;
@@ -1819,11 +2353,11 @@
         core_rst_n = 1'b0;
         wait_status(CORE_READY, 32'h0, 50, "CORE_READY low during core reset");
         memory.quiet_from = 0;
-        apb_write(REG_CTRL, START | IRQ_EN, 1'b1);
+        apb_write(REG_CTRL, START | IRQ_EN);
         expect_register(REG_CTRL, 32'h0, "START in core reset: the whole CTRL write ignored");
-        expect_register(REG_STATUS, 32'h0, "START in core reset: not BUSY");
+        expect_register(REG_STATUS, START_REFUSED, "START in core reset: not BUSY, START_REFUSED set");
         core_rst_n = 1'b1;
-        wait_status(32'hFF, CORE_READY, 50, "core out of reset, not BUSY, not ABORTED");
+        wait_status(32'hFF, START_REFUSED | CORE_READY, 50, "core out of reset, not BUSY, not ABORTED, START_REFUSED kept");
         core_cycles(400);
         memory.quiet_from = -1;
         check(memory.reads_accepted == 0 && !memory.first_read_seen, "START in core reset: no frame starts");
@@ -1866,7 +2400,8 @@
     // after a core reset that ended a frame: quiet port, ABORTED, no done
     task automatic check_aborted(input string name);
         memory.quiet_from = core_cycle;
-        wait_status(32'hFF, ABORTED | CORE_READY, 50, $sformatf("%s: BUSY clear, ABORTED set, CORE_READY", name));
+        wait_status(32'hFF, ABORTED | CORE_READY | (refused_due ? START_REFUSED : 32'h0), 50,
+                    $sformatf("%s: BUSY clear, ABORTED set, CORE_READY", name));
         core_cycles(1000);
         check_no_done($sformatf("%s: no done", name));
         memory.quiet_from = -1;
@@ -1885,14 +2420,15 @@
         start_frame();
         irq_expect = 0;
         expect_register(REG_STATUS, BUSY | CORE_READY, "sizes_512: STATUS after START");
-        apb_write(REG_CTRL, START, 1'b1);
+        apb_write(REG_CTRL, START);
+        refused_due = 1'b1;
         expect_register(REG_CTRL, IRQ_EN, "START while BUSY: the whole CTRL write ignored");
         other = params[0] ^ 32'h0040_0000;
         apb_write(REG_FRAME_BASE, other);
         apb_write(REG_BITMAP_BASE, params[1] ^ 32'h0040_0000);
         apb_write(REG_GEOMETRY, params[2] ^ 32'h0000_0003);
         expect_register(REG_FRAME_BASE, other, "FRAME_BASE written while BUSY");
-        expect_register(REG_STATUS, BUSY | CORE_READY, "still BUSY");
+        expect_register(REG_STATUS, BUSY | CORE_READY | START_REFUSED, "still BUSY, START_REFUSED set");
 
         wait_mid_write(2 * (191 - pad) + 5);
         core_reset(16, 0.0);
@@ -2231,6 +2767,8 @@
         int          apb_steps;
         int          waited;
         logic [31:0] unused;
+        logic [31:0] status;
+        bit          slverr;
         bit          refused;
 
         serve(SERVE_LOAD, "small");
@@ -2251,22 +2789,28 @@
         check_aborted("core reset after the first read");
         if (!memory.first_read_seen) return;
 
-        // during the START transfer itself the START may be taken or refused,
-        // but nothing may run afterwards
+        // During the START transfer itself the START may be taken and then
+        // aborted, or refused, but nothing may run afterwards. Neither gives
+        // PSLVERR, and exactly one of ABORTED and START_REFUSED is left set.
         for (int d = 0; d < 10; d++) begin
-            apb_write(REG_STATUS, ABORTED);
+            apb_write(REG_STATUS, ABORTED | START_REFUSED);
             memory.clear_record();
             irq_expect = 0;
             fork
-                apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused);
+                apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr);
                 begin
                     core_cycles(d);
                     core_reset(16, 0.3);
                 end
             join
             memory.quiet_from = core_cycle;
-            wait_status(BUSY | DONE | CORE_READY | (refused ? ABORTED : 32'h0), CORE_READY, 50,
-                        $sformatf("core reset %0d cycles into the START transfer (%0s): idle", d, refused ? "refused" : "taken"));
+            wait_status(BUSY | DONE | CORE_READY, CORE_READY, 50, $sformatf("core reset %0d cycles into the START transfer: idle", d));
+            apb_read(REG_STATUS, status);
+            refused = (status & START_REFUSED) != 0;
+            check(!slverr && (status & (ABORTED | START_REFUSED)) == (refused ? START_REFUSED : ABORTED),
+                  $sformatf("core reset %0d cycles into the START transfer (%0s): no PSLVERR, ABORTED or START_REFUSED",
+                            d, refused ? "refused" : "taken"),
+                  $sformatf("PSLVERR %0d, STATUS %08x", slverr, status));
             core_cycles(300);
             check_no_done($sformatf("core reset %0d cycles into the START transfer: no done", d));
             memory.quiet_from = -1;
@@ -2401,6 +2945,10 @@
             "irq_frame":      test_irq_frame();
             "irq_core_reset": test_irq_core_reset();
             "irq_apb_reset":  test_irq_apb_reset();
+            "start_refused":    test_start_refused();
+            "start_races":      test_start_races();
+            "start_core_reset": test_start_races(1'b1, 1'b0);
+            "start_frame_end":  test_start_races(1'b0, 1'b1);
             "workload":    test_workload();
             "sizes":       test_sizes();
             "axi_stress":  test_axi_stress();
