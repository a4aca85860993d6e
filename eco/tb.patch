--- a/tb/gansu_fec_tb.sv
+++ b/tb/gansu_fec_tb.sv
@@ -727,7 +727,8 @@
     // Done interrupt
     //
     // irq_expect: 0 no rise allowed, 1 the end of a frame, 2 allowed (interrupt
-    // enable tests)
+    // enable tests). With 0 a rise is still allowed after a core reset, since
+    // a frame that it aborts sets ABORTED.
 
     int      irq_expect = 0;
     int      irq_rises = 0;
@@ -738,23 +739,171 @@
     // write-back's slot, up to one stripe period after the last write response.
     realtime done_allowance = 0.0;
 
+    // cycle by cycle model of irq_done
+    int          apb_edges = 0;
+    realtime     apb_edge_time = 0.0;
+    logic        irq_sample = 1'b0;
+    bit          irq_enable = 1'b0;
+    logic [31:0] status_seen = 32'h0;
+    bit          flags_known = 1'b1;
+    bit          start_settling = 1'b0;
+    bit          irq_due_known = 1'b0;
+    bit          irq_due = 1'b0;
+    bit          reset_in_cycle = 1'b0;
+    bit          abort_raise = 1'b0;
+    int          irq_reads_checked = 0;
+    int          irq_cycles_checked = 0;
+    int          irq_errors = 0;
+    int          irq_changes = 0;
+    realtime     irq_change_time = -1.0;
+    int          irq_rise_edge = -1;
+    int          irq_fall_edge = -1;
+    int          write_end_edge = -1;
+    realtime     write_end_time = 0.0;
+    int          start_edge = -1;
+    int          read_sample_edge = -1;
+
     always @(posedge irq_done) begin
         if (apb_armed && apb_rst_n) begin
             irq_rises++;
             irq_rise_time = $realtime;
             irq_rise_cycle = core_cycle;
             if (irq_expect == 0) begin
-                fail("irq_done rose with no frame to finish");
+                if (!abort_raise) fail("irq_done rose with no frame to finish");
             end else if (irq_expect == 1) begin
                 irq_expect = 0;
                 if (memory.writes_answered != expected_writes || memory.write_outstanding != 0)
                     fail($sformatf("done with %0d of %0d write responses in", memory.writes_answered, expected_writes));
-                else if (irq_rise_time - memory.last_b_time > (inject == "done_window" ? 0.0 : done_allowance + 4.0 * apb_period))
+                else if (irq_rise_time - memory.last_b_time > (inject == "done_window" ? 0.0 : done_allowance + 5.0 * apb_period))
                     fail($sformatf("done %0.1f ns after the last write response", irq_rise_time - memory.last_b_time));
             end
         end
     end
 
+    task automatic irq_mismatch(input string message);
+        irq_errors++;
+        if (irq_errors <= 10) fail(message);
+        else fail_count++;
+        if (irq_errors == 10) $display("     further irq_done mismatches are counted but not shown");
+    endtask
+
+    // irq_done in the middle of each apb_clk cycle, where it must be steady
+    always @(negedge apb_clk) irq_sample = irq_done;
+
+    always @(negedge apb_rst_n) begin
+        irq_enable = 1'b0;
+        status_seen = 32'h0;
+        flags_known = 1'b1;
+        start_settling = 1'b0;
+        abort_raise = 1'b0;
+        reset_in_cycle = 1'b1;
+    end
+
+    always @(negedge core_rst_n) abort_raise = 1'b1;
+
+    // irq_done changes only just after a rising edge of apb_clk, once, and
+    // during an APB reset only to fall
+    always @(irq_done) begin
+        if (apb_armed) begin
+            if (!apb_rst_n) begin
+                if (irq_done !== 1'b0) irq_mismatch("irq_done rose during the APB reset");
+            end else if ($realtime - apb_edge_time > 1.0) begin
+                irq_mismatch($sformatf("irq_done changed %0.3f ns after the rising edge of apb_clk", $realtime - apb_edge_time));
+            end
+            if ($realtime == irq_change_time)
+                irq_mismatch($sformatf("irq_done changed twice at %0.3f ns", $realtime));
+            irq_change_time = $realtime;
+            irq_changes++;
+            if (irq_done === 1'b1) irq_rise_edge = apb_edges;
+            else irq_fall_edge = apb_edges;
+        end
+    end
+
+    // In cycle n + 1 irq_done must equal (DONE or ABORTED) and IRQ_EN as held
+    // in cycle n. IRQ_EN follows the CTRL writes that end without PSLVERR. DONE
+    // and ABORTED are known at each STATUS read, and between reads only while
+    // no frame runs, since then only a write or a reset changes them. The first
+    // read to return DONE may have sampled the cycle in which the frame's end
+    // arrived, a cycle before the DONE bit is set, so irq_done may still be low
+    // in its access cycle.
+    always @(posedge apb_clk) begin
+        bit complete;
+        bit status_read;
+        bit ctrl_read;
+        bit due;
+        bit arriving;
+
+        apb_edges++;
+        apb_edge_time = $realtime;
+        complete = apb_psel && apb_penable && apb_pready;
+        status_read = complete && !apb_pwrite && apb_paddr[11:2] == REG_STATUS[11:2];
+        ctrl_read = complete && !apb_pwrite && apb_paddr[11:2] == REG_CTRL[11:2];
+
+        // the cycle just ended
+        if (apb_armed && apb_rst_n && !reset_in_cycle) begin
+            if (status_read) begin
+                due = (apb_prdata & (DONE | ABORTED)) != 0 && irq_enable;
+                arriving = apb_prdata[1] && !(flags_known && status_seen[1]);
+                irq_reads_checked++;
+                if (irq_sample !== due && !(arriving && irq_sample === 1'b0))
+                    irq_mismatch($sformatf("irq_done %b in the access cycle of a STATUS read of %08x with IRQ_EN %0d",
+                                           irq_sample, apb_prdata, irq_enable));
+            end else if (ctrl_read) begin
+                if (apb_prdata[1] != irq_enable)
+                    irq_mismatch($sformatf("CTRL reads IRQ_EN %0d where the writes left %0d", apb_prdata[1], irq_enable));
+                if (!apb_prdata[1] || irq_due_known) begin
+                    due = apb_prdata[1] && irq_due;
+                    irq_reads_checked++;
+                    if (irq_sample !== due)
+                        irq_mismatch($sformatf("irq_done %b in the access cycle of a CTRL read of %08x, %0d due",
+                                               irq_sample, apb_prdata, due));
+                end
+            end else if (irq_due_known) begin
+                irq_cycles_checked++;
+                if (irq_sample !== irq_due)
+                    irq_mismatch($sformatf("irq_done %b in APB cycle %0d, %0d due from the cycle before",
+                                           irq_sample, apb_edges - 1, irq_due));
+            end
+        end
+
+        // what STATUS held in that cycle
+        if (status_read) begin
+            read_sample_edge = apb_edges - 2;
+            status_seen = apb_prdata;
+            flags_known = !apb_prdata[0];
+        end
+        if (!apb_rst_n) begin
+            irq_due_known = 1'b1;
+            irq_due = 1'b0;
+        end else begin
+            irq_due_known = flags_known || !irq_enable;
+            irq_due = flags_known && (status_seen & (DONE | ABORTED)) != 0 && irq_enable;
+        end
+        if (start_settling) begin
+            start_settling = 1'b0;
+            flags_known = 1'b0;
+        end
+
+        // writes take effect from the cycle that starts at this edge
+        if (complete && apb_pwrite) begin
+            write_end_edge = apb_edges;
+            write_end_time = $realtime;
+            if (apb_paddr[11:2] == REG_CTRL[11:2] && !apb_pslverr) begin
+                irq_enable = apb_pwdata[1];
+                if (apb_pwdata[0]) begin
+                    start_edge = apb_edges;
+                    status_seen = BUSY | CORE_READY;
+                    flags_known = 1'b1;
+                    start_settling = 1'b1;
+                    abort_raise = 1'b0;
+                end
+            end
+            if (apb_paddr[11:2] == REG_STATUS[11:2] && !apb_pslverr)
+                status_seen = status_seen & ~(apb_pwdata & (DONE | ABORTED));
+        end
+        reset_in_cycle = 1'b0;
+    end
+
     // ------------------------------------------------------------------
     // APB master
 
@@ -1223,6 +1372,301 @@
     // ------------------------------------------------------------------
     // Tests
 
+    // STATUS read back to back until the masked bits match. first is the cycle
+    // sampled by the first read that matched, previous the one sampled by the
+    // read ahead of it.
+    task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
+                               output int first, output int previous);
+        logic [31:0] status;
+        bit          slverr;
+
+        first = -1;
+        previous = -1;
+        for (int i = 0; i < limit; i++) begin
+            apb_transfer(1'b0, REG_STATUS, 32'h0, status, slverr, i > 0);
+            if ((status & mask) == value) begin
+                first = read_sample_edge;
+                break;
+            end
+            previous = read_sample_edge;
+        end
+    endtask
+
+    // A read samples every other cycle at best, so the first cycle with the
+    // flag set is the one that the first matching read sampled or the one
+    // before it. irq_done must rise lag cycles after that one (two for DONE,
+    // which a read shows a cycle before the bit is set, one for ABORTED).
+    task automatic check_rise_after(input string name, input int first, input int previous, input int lag);
+        check(previous >= 0 && first == previous + 2, {name, ": STATUS polled back to back across the change"},
+              $sformatf("samples in APB cycles %0d and %0d", previous, first));
+        check(irq_done && (irq_rise_edge == first + lag - 1 || irq_rise_edge == first + lag),
+              $sformatf("%s: irq_done rises %0d cycle%s after STATUS first shows it", name, lag, lag > 1 ? "s" : ""),
+              $sformatf("rise in APB cycle %0d, STATUS sampled clear in %0d and set in %0d", irq_rise_edge, previous, first));
+        $display("     %s: STATUS sampled clear in APB cycle %0d and set in %0d, irq_done rose in %0d, %0d after START",
+                 name, previous, first, irq_rise_edge, irq_rise_edge - start_edge);
+    endtask
+
+    // irq_done changed once since changes was taken, to level, one cycle after the last write ended
+    task automatic expect_change(input int changes, input bit level, input string name);
+        int moved;
+
+        apb_cycles(3);
+        moved = level ? irq_rise_edge : irq_fall_edge;
+        check(irq_changes == changes + 1 && irq_done == level && moved == write_end_edge + 1, name,
+              $sformatf("irq_done %0d after %0d changes, moved in APB cycle %0d, write ended at edge %0d",
+                        irq_done, irq_changes - changes, moved, write_end_edge));
+    endtask
+
+    task automatic expect_steady(input int changes, input bit level, input string name);
+        apb_cycles(3);
+        check(irq_changes == changes && irq_done == level, name,
+              $sformatf("irq_done %0d after %0d changes", irq_done, irq_changes - changes));
+    endtask
+
+    // wait for the frame's last write responses, then poll STATUS for DONE
+    task automatic finish_frame_polled(input string name, input int delay = 0);
+        int waited;
+        int first;
+        int previous;
+
+        waited = 0;
+        while (memory.writes_answered < expected_writes - 16 && waited < rows * 640 + 20000) begin
+            @(posedge core_clk);
+            waited++;
+        end
+        repeat (delay) @(negedge apb_clk);
+        check(!irq_done, {name, ": irq_done low until the frame ends"});
+        poll_status(DONE, DONE, 400, first, previous);
+        check_rise_after(name, first, previous, 2);
+        check(irq_rise_time - memory.last_b_time <= 5.0 * apb_period,
+              {name, ": irq_done within 5 apb_clk cycles of the last write response"},
+              $sformatf("%0.1f ns", irq_rise_time - memory.last_b_time));
+    endtask
+
+    task automatic check_irq_coverage();
+        check(irq_reads_checked > 0 && irq_cycles_checked > 0,
+              $sformatf("irq_done checked on %0d reads and %0d other cycles", irq_reads_checked, irq_cycles_checked));
+    endtask
+
+    // a frame's done interrupt and every write that moves it or must not
+    task automatic test_irq_frame();
+        int      changes;
+        int      common;
+        realtime first_start;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        first_start = write_end_time;
+        changes = irq_changes;
+        apb_write(REG_CTRL, START, 1'b1);
+        expect_steady(changes, 1'b0, "START with IRQ_EN clear while BUSY: irq_done stays low");
+        expect_register(REG_CTRL, IRQ_EN, "START while BUSY: IRQ_EN kept");
+        finish_frame_polled("small");
+        serve(SERVE_RESULTS);
+
+        // writes that leave it high
+        changes = irq_changes;
+        apb_write(REG_STATUS, ABORTED);
+        expect_steady(changes, 1'b1, "W1C of ABORTED while clear: irq_done stays high");
+        apb_write(REG_STATUS, 32'h0);
+        expect_steady(changes, 1'b1, "STATUS write of zeros: irq_done stays high");
+        apb_write(REG_STATUS, ~(DONE | ABORTED));
+        expect_steady(changes, 1'b1, "STATUS write of ones to the other bits: irq_done stays high");
+        apb_write(REG_FRAME_BASE, params[0]);
+        apb_write(REG_GEOMETRY, params[2]);
+        expect_steady(changes, 1'b1, "descriptor writes: irq_done stays high");
+        apb_write(REG_CTRL, IRQ_EN);
+        expect_steady(changes, 1'b1, "IRQ_EN written again: irq_done stays high");
+
+        // mask and unmask
+        changes = irq_changes;
+        apb_write(REG_CTRL, 32'h0);
+        expect_change(changes, 1'b0, "IRQ_EN cleared: irq_done falls one cycle after the write");
+        expect_register(REG_STATUS, DONE | CORE_READY, "DONE kept while masked");
+        changes = irq_changes;
+        apb_write(REG_STATUS, ABORTED);
+        expect_steady(changes, 1'b0, "W1C of ABORTED while masked: irq_done stays low");
+        irq_expect = 2;
+        apb_write(REG_CTRL, IRQ_EN);
+        expect_change(changes, 1'b1, "IRQ_EN set with DONE set: irq_done rises one cycle after the write");
+        irq_expect = 0;
+
+        // The second frame starts a whole number of common periods of the two
+        // clocks after the first, so that it ends at the same point of the APB
+        // cycle, and is polled one cycle later. One of the two frame ends then
+        // falls between two STATUS samples, where an early rise would show.
+        common = 1;
+        while (common < 64 && ((common * apb_period / core_period) - $floor(common * apb_period / core_period)) > 1.0e-6)
+            common++;
+        do @(negedge apb_clk);
+        while (int'(($realtime + 1.5 * apb_period - first_start) / apb_period) % common != 0);
+        serve(SERVE_LOAD, "small");
+        memory.clear_record();
+        irq_expect = 1;
+        changes = irq_changes;
+        apb_write(REG_CTRL, START | IRQ_EN, 1'b0, 1'b1);
+        start_cycle = transfer_end_cycle;
+        expect_change(changes, 1'b0, "START: irq_done falls one cycle after the write");
+        finish_frame_polled("small again", 1);
+        serve(SERVE_RESULTS);
+        changes = irq_changes;
+        apb_write(REG_STATUS, DONE);
+        expect_change(changes, 1'b0, "W1C of DONE: irq_done falls one cycle after the write");
+        changes = irq_changes;
+        apb_write(REG_STATUS, DONE | ABORTED);
+        expect_steady(changes, 1'b0, "W1C of DONE and ABORTED while clear: irq_done stays low");
+        apb_write(REG_CTRL, IRQ_EN);
+        expect_steady(changes, 1'b0, "IRQ_EN set with nothing to report: irq_done stays low");
+        check_irq_coverage();
+    endtask
+
+    // core resets alone: in a frame with IRQ_EN set and with it clear, with no
+    // frame running, and a START in the first cycle after one
+    task automatic test_irq_core_reset();
+        int          changes;
+        int          first;
+        int          previous;
+        logic [31:0] unused;
+        bit          refused;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        irq_expect = 0;
+        wait_mid_write(2 * (191 - pad) + 5);
+        // The reset falls just after the edge that ends a read's setup, so that
+        // ABORTED is set in the next cycle that a read samples.
+        fork
+            poll_status(ABORTED, ABORTED, 50, first, previous);
+            begin
+                apb_cycles(4);
+                do @(posedge apb_clk); while (!(apb_psel && !apb_penable));
+                #(1.0);
+                core_rst_n = 1'b0;
+                #(16.0 * core_period);
+                core_rst_n = 1'b1;
+            end
+        join
+        check_rise_after("core reset with IRQ_EN set", first, previous, 1);
+        check_aborted("core reset with IRQ_EN set");
+        changes = irq_changes;
+        apb_write(REG_STATUS, DONE);
+        expect_steady(changes, 1'b1, "W1C of DONE while clear: irq_done stays high on ABORTED");
+        apb_write(REG_STATUS, ABORTED);
+        expect_change(changes, 1'b0, "W1C of ABORTED: irq_done falls one cycle after the write");
+
+        // IRQ_EN clear: low until IRQ_EN is set
+        serve(SERVE_LOAD, "small");
+        memory.clear_record();
+        changes = irq_changes;
+        apb_write(REG_CTRL, START);
+        expect_register(REG_STATUS, BUSY | CORE_READY, "START with IRQ_EN clear: BUSY");
+        wait_mid_write(2 * (191 - pad) + 5);
+        core_reset(16, 0.0);
+        check_aborted("core reset with IRQ_EN clear");
+        check(irq_changes == changes && !irq_done, "core reset with IRQ_EN clear: irq_done stays low");
+        apb_write(REG_CTRL, IRQ_EN);
+        expect_change(changes, 1'b1, "IRQ_EN set with ABORTED set: irq_done rises one cycle after the write");
+
+        // no frame running: unchanged, then START in the first cycle after the reset
+        serve(SERVE_LOAD, "small");
+        memory.clear_record();
+        irq_expect = 1;
+        changes = irq_changes;
+        core_reset(16);
+        check(irq_done && irq_changes == changes, "core reset with no frame running: irq_done unchanged");
+        apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+        start_cycle = transfer_end_cycle;
+        if (refused) $display("     START in the first APB cycle after the core reset: PSLVERR");
+        else $display("     START in the first APB cycle after the core reset: accepted");
+
+        // CORE_READY may still be low, and then the START is refused and changes nothing
+        if (refused) begin
+            poll_status(32'hFF, ABORTED | CORE_READY, 20, first, previous);
+            check(first >= 0 && irq_done && irq_changes == changes,
+                  "START refused after the core reset: ABORTED and irq_done kept until CORE_READY");
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+            start_cycle = transfer_end_cycle;
+            check(!refused, "START in the first cycle after CORE_READY is seen: accepted");
+        end
+        expect_change(changes, 1'b0, "START after the core reset: irq_done falls one cycle after the write");
+        finish_frame_polled("START after a core reset");
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        acknowledge_done();
+        check_irq_coverage();
+    endtask
+
+    // APB reset with irq_done high: low at once and throughout, then a START in
+    // the first cycle after it, with the reset descriptor, runs a whole frame
+    task automatic test_irq_apb_reset();
+        realtime     reset_time;
+        bit          low;
+        bit          first_low;
+        int          changes;
+        logic [31:0] unused;
+        bit          refused;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        finish_frame_polled("small");
+        serve(SERVE_RESULTS);
+
+        // a quarter cycle after a rising edge, away from both clock edges
+        @(posedge apb_clk);
+        #(0.25 * apb_period);
+        apb_rst_n = 1'b0;
+        reset_time = $realtime;
+        #(0.1);
+        check(!irq_done && irq_change_time == reset_time, "APB reset: irq_done falls at once",
+              $sformatf("irq_done %0d, last change at %0.3f ns, reset at %0.3f ns", irq_done, irq_change_time, reset_time));
+        changes = irq_changes;
+        low = 1'b1;
+        repeat (5) begin
+            @(negedge apb_clk);
+            if (irq_done) low = 1'b0;
+        end
+        check(low && irq_changes == changes, "APB reset: irq_done low throughout");
+
+        // the frame runs with FRAME_BASE, BITMAP_BASE and GEOMETRY at their reset values
+        serve(SERVE_LOAD, "small");
+        params[0] = 32'h0;
+        params[1] = 32'h0;
+        memory.frame_base = 32'h0;
+        memory.bitmap_base = 32'h0;
+        memory.clear_record();
+        irq_expect = 1;
+        apb_rst_n = 1'b1;
+        fork
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused, 1'b1);
+            begin
+                @(posedge apb_clk);
+                @(negedge apb_clk);
+                first_low = !irq_done;
+            end
+        join
+        start_cycle = transfer_end_cycle;
+        check(first_low, "APB reset: irq_done low in the first cycle after it");
+        check(!refused, "START in the first cycle after the APB reset: accepted");
+        expect_steady(changes, 1'b0, "START after the APB reset: irq_done stays low");
+        expect_register(REG_STATUS, BUSY | CORE_READY, "START after the APB reset: BUSY");
+        finish_frame_polled("START after an APB reset");
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        changes = irq_changes;
+        apb_write(REG_STATUS, DONE);
+        expect_change(changes, 1'b0, "W1C of DONE after the APB reset: irq_done falls one cycle after the write");
+        check_irq_coverage();
+    endtask
+
     // last W beats of successive stripes, cycle for cycle, from stripe 2 on
     task automatic check_period();
         int     wrong;
@@ -1408,12 +1852,23 @@
         check(memory.r_beat == 1, $sformatf("reached the middle of read burst %0d", memory.reads_accepted));
     endtask
 
+    // no DONE, and irq_done as ABORTED and IRQ_EN give it
+    task automatic check_no_done(input string name);
+        logic [31:0] status;
+        bit          due;
+
+        apb_read(REG_STATUS, status);
+        due = (status & ABORTED) != 0 && irq_enable;
+        check((status & DONE) == 0 && irq_done == due, name,
+              $sformatf("STATUS %08x, IRQ_EN %0d, irq_done %0d", status, irq_enable, irq_done));
+    endtask
+
     // after a core reset that ended a frame: quiet port, ABORTED, no done
     task automatic check_aborted(input string name);
         memory.quiet_from = core_cycle;
         wait_status(32'hFF, ABORTED | CORE_READY, 50, $sformatf("%s: BUSY clear, ABORTED set, CORE_READY", name));
         core_cycles(1000);
-        check(!irq_done, $sformatf("%s: no done", name));
+        check_no_done($sformatf("%s: no done", name));
         memory.quiet_from = -1;
     endtask
 
@@ -1813,7 +2268,7 @@
             wait_status(BUSY | DONE | CORE_READY | (refused ? ABORTED : 32'h0), CORE_READY, 50,
                         $sformatf("core reset %0d cycles into the START transfer (%0s): idle", d, refused ? "refused" : "taken"));
             core_cycles(300);
-            check(!irq_done, $sformatf("core reset %0d cycles into the START transfer: no done", d));
+            check_no_done($sformatf("core reset %0d cycles into the START transfer: no done", d));
             memory.quiet_from = -1;
         end
 
@@ -1826,7 +2281,7 @@
             memory.quiet_from = core_cycle;
             wait_status(32'hFF, ABORTED | CORE_READY, 50, $sformatf("core reset %0d cycles after START: aborted", d));
             core_cycles(300);
-            check(!irq_done, $sformatf("core reset %0d cycles after START: no done", d));
+            check_no_done($sformatf("core reset %0d cycles after START: no done", d));
             memory.quiet_from = -1;
         end
 
@@ -1887,6 +2342,9 @@
         apb_cycles(1);
 
         case (test_name)
+            "irq_frame":      test_irq_frame();
+            "irq_core_reset": test_irq_core_reset();
+            "irq_apb_reset":  test_irq_apb_reset();
             "workload":    test_workload();
             "sizes":       test_sizes();
             "axi_stress":  test_axi_stress();
