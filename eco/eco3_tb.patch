--- a/tb/gansu_fec_tb.sv
+++ b/tb/gansu_fec_tb.sv
@@ -62,6 +62,12 @@
     bit          allow_early_beats = 1'b1;
     bit          break_hold = 1'b0;
 
+    // other legal slaves, for the runs that ask for them
+    bit          aw_after_w = 1'b0;
+    bit          single_port = 1'b0;
+    int          r_bubble = 0;
+    bit          check_w_order = 1'b0;
+
     // record of the current frame
     int          data_reads  [0:254][0:63];
     int          flag_reads  [0:254][0:63];
@@ -75,6 +81,7 @@
     realtime     last_b_time = 0.0;
     bit          first_read_seen = 1'b0;
     longint      first_read_cycle = 0;
+    logic [31:0] first_read_addr = 32'h0;
     bit          stall_seen = 1'b0;
     int          refill_stalls = 0;
     int          error_count = 0;
@@ -103,6 +110,15 @@
     logic [72:0] w_held = '0;
     logic [31:0] prng = 32'h1;
 
+    // bus-level counts of AW offers and W bursts, kept across frames
+    int          aw_offers = 0;
+    int          aw_taken = 0;
+    int          aw_waits = 0;
+    int          w_bursts = 0;
+    bit          aw_open = 1'b0;
+    bit          w_open = 1'b0;
+    int          aw_wait_cycles = 0;
+
     initial begin
         arready = 1'b1;
         awready = 1'b1;
@@ -141,6 +157,7 @@
         writes_answered = 0;
         first_read_seen = 1'b0;
         first_read_cycle = 0;
+        first_read_addr = 32'h0;
         stall_seen = 1'b0;
         refill_stalls = 0;
         torn_addr = 32'h0;
@@ -160,6 +177,12 @@
         return next_random()[1:0] != 2'b00;
     endfunction
 
+    // rvalid held low in r_bubble percent of the cycles that could carry a beat
+    function automatic logic r_free();
+        if (r_bubble == 0) return 1'b1;
+        return next_random() % 100 >= r_bubble;
+    endfunction
+
     function automatic int frame_bytes();
         return 255 * rows;
     endfunction
@@ -319,6 +342,12 @@
             ar_waiting = 1'b0;
             aw_waiting = 1'b0;
             w_waiting = 1'b0;
+            aw_offers = 0;
+            aw_taken = 0;
+            w_bursts = 0;
+            aw_open = 1'b0;
+            w_open = 1'b0;
+            aw_wait_cycles = 0;
             rvalid <= 1'b0;
             bvalid <= 1'b0;
             rlast <= 1'b0;
@@ -342,7 +371,27 @@
             if (arvalid && !first_read_seen) begin
                 first_read_seen = 1'b1;
                 first_read_cycle = cycle;
+                first_read_addr = araddr;
+            end
+
+            // W bursts in order behind their AW offers
+            if (awvalid && !aw_open) begin
+                aw_offers++;
+                aw_open = 1'b1;
+                if (!awready) aw_waits++;
+            end
+            if (wvalid && !w_open) begin
+                w_bursts++;
+                w_open = 1'b1;
+                if (check_w_order && w_bursts > aw_offers)
+                    complain($sformatf("W burst %0d offered before its AW (%0d AWs offered)", w_bursts, aw_offers));
+            end
+            if (awvalid && awready) begin
+                aw_open = 1'b0;
+                aw_taken++;
             end
+            if (wvalid && wready && wlast) w_open = 1'b0;
+            aw_wait_cycles = awvalid && !awready ? aw_wait_cycles + 1 : 0;
 
             ar_waiting = arvalid && !arready;
             aw_waiting = awvalid && !awready;
@@ -378,7 +427,7 @@
 
             // responses offered
             if (!(rvalid && !rready)) begin
-                if (read_queue.size() > 0 && read_queue[0].due <= cycle + 1 && offer()) begin
+                if (read_queue.size() > 0 && read_queue[0].due <= cycle + 1 && offer() && r_free()) begin
                     rvalid <= 1'b1;
                     rdata <= read_word(read_queue[0], r_beat);
                     rresp <= read_queue[0].error ? 2'b10 : 2'b00;
@@ -397,9 +446,22 @@
                 end
             end
 
-            arready <= offer();
-            awready <= offer();
-            wready <= offer();
+            // A single-ported slave grants one waiting request once everything
+            // is answered, a write ahead of a read. Its ready follows the valid
+            // by a cycle, so two requests can never be taken together.
+            if (single_port) begin
+                arready <= 1'b0;
+                awready <= 1'b0;
+                if (read_outstanding == 0 && write_outstanding == 0) begin
+                    if (awvalid) awready <= 1'b1;
+                    else if (arvalid) arready <= 1'b1;
+                end
+                wready <= 1'b1;
+            end else begin
+                arready <= offer();
+                awready <= offer() && (!aw_after_w || (awvalid && !awready && w_bursts > aw_taken));
+                wready <= offer();
+            end
         end
     end
 
@@ -448,6 +510,9 @@
     logic apb_rst_n = 1'b1;
     longint core_cycle = 0;
 
+    // test mode, raised only by the registers run; scan_en stays low
+    logic scan_mode = 1'b0;
+
     // APB bus
     logic        apb_psel = 1'b0;
     logic        apb_penable = 1'b0;
@@ -528,7 +593,7 @@
         .apb_pslverr   (apb_pslverr),
         .irq_done      (irq_done),
         .scan_en       (1'b0),
-        .scan_mode     (1'b0),
+        .scan_mode     (scan_mode),
         .scan_in       (8'h00),
         .scan_out      (scan_out)
     );
@@ -678,7 +743,8 @@
             core_reset_edges <= 0;
             if (core_after_release < 2) begin
                 core_after_release <= core_after_release + 1;
-                if (core_armed && axi_outputs && !port_error_seen) begin
+                // test mode releases the core at the port, without the synchronizer's two edges
+                if (core_armed && axi_outputs && !scan_mode && !port_error_seen) begin
                     port_error_seen <= 1'b1;
                     fail("AXI valid or ready output high within two cycles of the core reset's release");
                 end
@@ -776,13 +842,17 @@
     // it for sure, and a block known to be idle and ready takes it, unless
     // CORE_READY is low again at the completing edge, which loses it. A START
     // that may meet BUSY leaves the outcome open until STATUS and CTRL are
-    // read again.
+    // read again. CORE_READY here is the synchronized bit that STATUS shows.
     localparam int START_OPEN = 0;
     localparam int START_TAKEN = 1;
     localparam int START_REFUSED_SEEN = 2;
 
     int          start_verdict = START_OPEN;
     int          core_ready_edges = 0;
+    logic [1:0]  core_ready_late = 2'b00;
+    bit          core_ready_seen = 1'b0;
+    bit          core_ready_error_seen = 1'b0;
+    int          core_fall_edge = -1;
     bit          irq_enable_known = 1'b1;
     bit          refused_model = 1'b0;
     bit          refused_known = 1'b1;
@@ -792,6 +862,8 @@
     int          starts_lost = 0;
     // set by the tests after a START that they refuse on purpose
     bit          refused_due = 1'b0;
+    // a transfer that apb_rst_n holds by apb_pready, whose START is refused
+    bit          held_by_reset = 1'b0;
 
     always @(posedge irq_done) begin
         if (apb_armed && apb_rst_n) begin
@@ -839,6 +911,7 @@
         abort_raise = 1'b1;
         core_ready_edges = 0;
         core_fall_time = $realtime;
+        core_fall_edge = apb_edges + 1;
     end
 
     realtime     core_rise_time = 0.0;
@@ -885,6 +958,11 @@
 
         // the cycle just ended
         if (apb_armed && apb_rst_n && !reset_in_cycle) begin
+            if (status_read && apb_prdata[4] !== core_ready_seen && !core_ready_error_seen) begin
+                core_ready_error_seen = 1'b1;
+                fail($sformatf("STATUS reads %08x, CORE_READY %0d where the core reset's edges left %0d",
+                               apb_prdata, apb_prdata[4], core_ready_seen));
+            end
             if (status_read && refused_known) begin
                 refused_reads_checked++;
                 if (apb_prdata[5] !== refused_model && !refused_error_seen) begin
@@ -942,14 +1020,20 @@
             flags_known = 1'b0;
         end
 
-        // CORE_READY rises at the second edge after core_rst_n is released
+        // The block's reset synchronizer for core_rst_n rises at the second edge
+        // after the release and falls with core_rst_n. A second synchronizer
+        // adds two edges, so an edge samples CORE_READY high from A5 after the
+        // release and low from A3 after the fall (A1 the first edge after it).
         if (!core_rst_n) core_ready_edges = 0;
         else if (core_ready_edges < 3) core_ready_edges++;
+        core_ready_seen = core_ready_late[1];
+        core_ready_late = {core_ready_late[0], core_ready_edges >= 3};
 
         // a START judged at an edge that samples it
+        if (apb_psel && !apb_rst_n) held_by_reset = 1'b1;
         if (apb_psel && !(apb_penable && apb_pready) && apb_pwrite && apb_paddr[11:2] == REG_CTRL[11:2]
             && apb_pwdata[0]) begin
-            if (core_ready_edges < 3) start_verdict = START_REFUSED_SEEN;
+            if (!core_ready_seen || held_by_reset) start_verdict = START_REFUSED_SEEN;
             else if (flags_known && !status_seen[0]) start_verdict = START_TAKEN;
             else start_verdict = START_OPEN;
         end
@@ -966,7 +1050,7 @@
                     irq_enable = apb_pwdata[1];
                     irq_enable_known = 1'b1;
                     refused_known = 1'b1;
-                    if (!core_rst_n) begin
+                    if (!core_ready_seen) begin
                         starts_lost++;
                         refused_model = 1'b1;
                     end else begin
@@ -974,7 +1058,8 @@
                         status_seen = BUSY | CORE_READY;
                         flags_known = 1'b1;
                         start_settling = 1'b1;
-                        abort_raise = 1'b0;
+                        // a core reset that the block has not seen yet aborts the frame
+                        abort_raise = !core_rst_n;
                         refused_model = 1'b0;
                     end
                 end else if (start_verdict == START_REFUSED_SEEN) begin
@@ -995,6 +1080,7 @@
                 end
             end
         end
+        if (complete || !apb_psel) held_by_reset = 1'b0;
         reset_in_cycle = 1'b0;
     end
 
@@ -1269,6 +1355,166 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Frames made in the bench: RS(255,191) codewords over GF(256)
+
+    int gf_exp [0:511];
+    int gf_log [0:255];
+    int rs_generator [0:64];
+    bit gf_ready = 1'b0;
+    int erased_first = 0;
+
+    function automatic int gf_mul(input int a, input int b);
+        if (a == 0 || b == 0) return 0;
+        return gf_exp[gf_log[a] + gf_log[b]];
+    endfunction
+
+    // field tables and g(x) = (x + alpha^0) ... (x + alpha^63), lowest degree first
+    task automatic gf_setup();
+        int value;
+
+        value = 1;
+        gf_log[0] = 0;
+        for (int i = 0; i < 255; i++) begin
+            gf_exp[i] = value;
+            gf_log[value] = i;
+            value = value << 1;
+            if (value >= 256) value = value ^ 'h11D;
+        end
+        for (int i = 255; i < 512; i++) gf_exp[i] = gf_exp[i - 255];
+
+        for (int i = 0; i <= 64; i++) rs_generator[i] = 0;
+        rs_generator[0] = 1;
+        for (int root = 0; root < 64; root++) begin
+            for (int i = root + 1; i > 0; i--)
+                rs_generator[i] = rs_generator[i - 1] ^ gf_mul(rs_generator[i], gf_exp[root]);
+            rs_generator[0] = gf_mul(rs_generator[0], gf_exp[root]);
+        end
+        gf_ready = 1'b1;
+    endtask
+
+    function automatic logic [7:0] frame_byte(input int row, input int column);
+        int offset;
+
+        offset = column * rows + row;
+        return expected_frame[offset / 8][8 * (offset % 8) +: 8];
+    endfunction
+
+    // zero for every root alpha^0 to alpha^63 when the row is a codeword
+    function automatic bit row_is_codeword(input int row);
+        int syndrome;
+
+        for (int root = 0; root < 64; root++) begin
+            syndrome = 0;
+            for (int column = 0; column < 255; column++)
+                syndrome = gf_mul(syndrome, gf_exp[root]) ^ int'(frame_byte(row, column));
+            if (syndrome != 0) return 1'b0;
+        end
+        return 1'b1;
+    endfunction
+
+    // A 256-row frame with PAD from the seed and no puncturing. Every row is
+    // a codeword whose 64 application columns from erased_first on hold wrong
+    // bytes and are flagged, so each row is corrected at rho = 64.
+    task automatic build_erasure_frame(output bit built);
+        logic [31:0] state;
+        int          data [0:254];
+        int          parity [0:63];
+        int          feedback;
+        int          offset;
+        int          bad;
+        logic [7:0]  value;
+
+        if (!gf_ready) gf_setup();
+        case_name = "stage2_budget";
+        rows = 256;
+        pad = (seed * 37) % 61;
+        void'($value$plusargs("pad=%d", pad));
+        punc = 0;
+        stripes = rows / 16;
+        frame_words = 255 * rows / 8;
+        bitmap_words = 255 * rows / 64;
+        erased_first = 127 - pad;
+        void'($value$plusargs("erased_first=%d", erased_first));
+        if (pad < 0 || pad > 190 || erased_first < 0 || erased_first + 64 > 191 - pad) begin
+            fail($sformatf("%s: erased columns %0d to %0d outside the application columns of PAD %0d", case_name,
+                           erased_first, erased_first + 63, pad));
+            built = 1'b0;
+            return;
+        end
+
+        params[0] = 32'h6200_0000;
+        params[1] = 32'h6300_0000;
+        params[2] = 32'(pad) << 8;
+        params[3] = 32'(rows);
+        params[4] = 32'h0;
+        params[5] = 32'(frame_words);
+        params[6] = 32'(bitmap_words);
+        for (int i = 7; i <= 10; i++) params[i] = 32'h0;
+        params[11] = 32'(rows);
+        params[12] = 32'(pad);
+        params[13] = 32'(punc);
+        geometry_readback = {16'h0, 8'(pad), 8'h0};
+
+        state = 32'(seed) * 32'h2545_F491 ^ 32'h5EED_0001;
+        for (int row = 0; row < rows; row++) begin
+            for (int column = 0; column < 191; column++) begin
+                state = state ^ (state << 13);
+                state = state ^ (state >> 17);
+                state = state ^ (state << 5);
+                data[column] = column < 191 - pad ? int'(state[15:8]) : 0;
+            end
+
+            // systematic encoding, column 0 first
+            for (int i = 0; i < 64; i++) parity[i] = 0;
+            for (int column = 0; column < 191; column++) begin
+                feedback = data[column] ^ parity[63];
+                for (int i = 63; i > 0; i--) parity[i] = parity[i - 1] ^ gf_mul(feedback, rs_generator[i]);
+                parity[0] = gf_mul(feedback, rs_generator[0]);
+            end
+            for (int k = 0; k < 64; k++) data[191 + k] = parity[63 - k];
+
+            for (int column = 0; column < 255; column++) begin
+                offset = column * rows + row;
+                value = 8'(data[column]);
+                expected_frame[offset / 8][8 * (offset % 8) +: 8] = value;
+                if (column >= erased_first && column < erased_first + 64) begin
+                    state = state ^ (state << 13);
+                    state = state ^ (state >> 17);
+                    state = state ^ (state << 5);
+                    value = value ^ (8'(state % 255) + 8'd1);
+                end
+                initial_frame[offset / 8][8 * (offset % 8) +: 8] = value;
+            end
+        end
+
+        // every row of each erased column flagged
+        for (int i = 0; i < bitmap_words; i++)
+            bitmap_in[i] = (i * 64 / rows >= erased_first && i * 64 / rows < erased_first + 64) ? '1 : '0;
+
+        for (int i = 0; i < frame_words; i++) memory.frame_words[i] = initial_frame[i];
+        for (int i = 0; i < bitmap_words; i++) memory.bitmap_words[i] = bitmap_in[i];
+        memory.frame_base = params[0];
+        memory.bitmap_base = params[1];
+        memory.rows = rows;
+        memory.pad = pad;
+        memory.read_error_addr = 32'h0;
+        memory.write_error_addr = 32'h0;
+        error_stripe = -1;
+        expected_writes = stripes * (191 - pad);
+        done_allowance = 0.0;
+
+        if (inject == "codeword") expected_frame[0][7:0] = expected_frame[0][7:0] ^ 8'h01;
+        bad = 0;
+        for (int row = 0; row < rows; row += 85)
+            if (!row_is_codeword(row)) bad++;
+        check(bad == 0, $sformatf("%s: rows 0, 85, 170 and 255 of the built frame are codewords", case_name),
+              $sformatf("%0d rows are not", bad));
+        $display("%s: %0d rows, PAD %0d, PUNC 0, columns %0d to %0d erased in every row", case_name, rows, pad,
+                 erased_first, erased_first + 63);
+        built = bad == 0;
+    endtask
+
+    // ------------------------------------------------------------------
     // Frames
 
     longint  start_cycle = 0;
@@ -1459,6 +1705,7 @@
     localparam int SERVE_PROGRAM = 4;
     localparam int SERVE_PARTIAL = 5;
     localparam int SERVE_FRAME = 6;
+    localparam int SERVE_BUILD = 7;
 
     bit    service_busy = 1'b0;
     int    service_command = 0;
@@ -1486,6 +1733,7 @@
                 check_frame_memory();
                 check_traffic();
             end
+            SERVE_BUILD:   build_erasure_frame(case_loaded);
             default:       fail("unknown service request");
         endcase
         service_busy = 1'b0;
@@ -1937,8 +2185,9 @@
                 @(posedge apb_clk);
                 @(negedge apb_clk);
                 #(5.0);
+                // held_start leaves both resets high, so the START is accepted
                 core_rst_n = inject == "held_start";
-                apb_rst_n = 1'b0;
+                apb_rst_n = inject == "held_start";
                 fork
                     begin
                         #(4.0 * apb_period);
@@ -1988,12 +2237,14 @@
         check_refused_coverage();
     endtask
 
-    // Core resets falling in each core_clk cycle from two APB cycles before a
-    // START transfer from idle, with IRQ_EN clear, to its end and one cycle
-    // after. A reset that falls before the setup edge refuses the START. One
-    // that falls between the setup and the completing edge loses it, and the
-    // write's IRQ_EN is taken. A later one aborts the frame it started. Each
-    // leaves exactly one of BUSY, ABORTED and START_REFUSED set.
+    // Core resets falling in each core_clk cycle from four APB cycles before
+    // the setup edge S of a START transfer from idle, with IRQ_EN clear, to a
+    // cycle after its completing edge. The register block sees a fall from
+    // the third apb_clk edge after it (A3). A reset that falls before S - 2
+    // refuses the START. One that falls before S - 1 loses it, and the write's
+    // IRQ_EN is taken. A later one aborts the frame it started, with ABORTED
+    // set at A3 and irq_done rising at A4. Each leaves exactly one of BUSY,
+    // ABORTED and START_REFUSED set.
     task automatic core_reset_in_start();
         logic [31:0] status;
         logic [31:0] ctrl;
@@ -2020,7 +2271,7 @@
             common++;
         @(negedge apb_clk);
         anchor = $realtime;
-        for (int d = 0; d < 16; d++) begin
+        for (int d = 0; d < 22; d++) begin
             apb_write(REG_STATUS, ABORTED | START_REFUSED);
             apb_write(REG_CTRL, 32'h0);
             memory.clear_record();
@@ -2029,7 +2280,7 @@
             while (int'(($realtime - anchor) / apb_period) % common != 0);
             fork
                 begin
-                    repeat (2) @(negedge apb_clk);
+                    repeat (4) @(negedge apb_clk);
                     apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
                 end
                 begin
@@ -2038,7 +2289,8 @@
                 end
             join
             memory.quiet_from = core_cycle;
-            kind = core_fall_time < setup_edge_time ? 0 : core_fall_time < complete_edge_time ? 1 : 2;
+            kind = core_fall_time < setup_edge_time - 2.0 * apb_period ? 0
+                   : core_fall_time < setup_edge_time - apb_period ? 1 : 2;
             if (inject == "lost" && kind == 1) kind = 2;
             seen[kind]++;
             expected = kind == 2 ? ABORTED : START_REFUSED;
@@ -2052,6 +2304,10 @@
                   $sformatf("%0s: %0s, only %0s set, IRQ_EN %0d", label, names[kind],
                             kind == 2 ? "ABORTED" : "START_REFUSED", kind != 0),
                   $sformatf("PSLVERR %0d, STATUS %08x, CTRL %08x, irq_done %0d", slverr, status, ctrl, irq_done));
+            if (kind == 2)
+                check(irq_rise_edge == core_fall_edge + 3, {label, ": irq_done rises at A4 of the core reset"},
+                      irq_rise_edge >= core_fall_edge ? $sformatf("rise at A%0d", irq_rise_edge - core_fall_edge + 1)
+                                                      : "no rise after the fall");
             core_cycles(300);
             if (kind != 2) check(!memory.first_read_seen, {label, ": no frame starts"});
             memory.quiet_from = -1;
@@ -2208,10 +2464,10 @@
     endtask
 
     // A START from idle placed in each core_clk cycle around the rise of
-    // CORE_READY after a core reset, which comes at the second rising edge of
-    // apb_clk after core_rst_n is released. A START whose setup edge comes at
-    // that edge or before is refused, also when CORE_READY is high by its
-    // completing edge, and changes nothing but START_REFUSED. A later one is
+    // CORE_READY after a core reset, which comes at the fourth rising edge of
+    // apb_clk after core_rst_n is released (A4). A START whose setup edge comes
+    // at that edge or before is refused, also when CORE_READY is high by its
+    // completing edge, and changes nothing but START_REFUSED. One from A5 on is
     // accepted, and the next core reset aborts its frame.
     task automatic test_start_ready_rise();
         logic [31:0] status;
@@ -2243,11 +2499,11 @@
             memory.clear_record();
             irq_expect = 0;
 
-            // the release swept over five apb_clk cycles up to the START's setup edge
+            // the release swept over five apb_clk cycles, from seven to two before the START's setup edge
             @(negedge apb_clk);
             fork
                 begin
-                    repeat (4) @(negedge apb_clk);
+                    repeat (6) @(negedge apb_clk);
                     apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, slverr, 1'b1);
                 end
                 begin
@@ -2258,7 +2514,7 @@
                 end
             join
             edges = core_rise_time < setup_edge_time ? int'($ceil((setup_edge_time - core_rise_time) / apb_period)) : 0;
-            kind = edges <= 1 ? 0 : edges == 2 ? 1 : 2;
+            kind = edges <= 3 ? 0 : edges == 4 ? 1 : 2;
             seen[kind]++;
             expected = kind == 2 ? BUSY : START_REFUSED;
             label = $sformatf("START with its setup edge %0d apb_clk edges after the core reset's release", edges);
@@ -2966,6 +3222,68 @@
     task automatic test_registers_sweep();
         test_registers();
         start_sweep();
+        test_scan_mode();
+    endtask
+
+    // In test mode every internal reset follows its port, so a core reset must
+    // still clear the AXI port while it is low, and with both resets high the
+    // block must decode as in functional mode.
+    task automatic test_scan_mode();
+        int samples;
+        int raised;
+
+        // frame started in functional mode, test mode entered in a read burst
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        irq_expect = 0;
+        wait_mid_read(40);
+        scan_mode = 1'b1;
+        core_cycles(3);
+        @(negedge core_clk);
+        check(memory.read_outstanding > 0 && axi_outputs, "test mode: read burst in flight before the core reset",
+              $sformatf("%0d reads outstanding", memory.read_outstanding));
+
+        // core reset at the port, AXI outputs sampled every nanosecond
+        samples = 0;
+        raised = 0;
+        fork
+            core_reset(16, 0.0);
+            begin
+                wait (!core_rst_n);
+                #0.5;
+                while (!core_rst_n) begin
+                    samples++;
+                    if (axi_outputs) raised++;
+                    #1.0;
+                end
+            end
+        join
+        check(samples >= 190 && raised == 0, "test mode: every AXI valid and ready output low during the core reset",
+              $sformatf("high in %0d of %0d samples", raised, samples));
+
+        // The bench's CORE_READY model counts the synchronizer's edges, which test
+        // mode skips, so STATUS is read only once the model has caught up.
+        apb_cycles(5);
+        check_aborted("test mode: core reset in a read burst");
+
+        // whole frame in test mode, both resets high
+        serve(SERVE_RUN, "small");
+
+        // back to functional mode, with both resets held across the switch
+        @(negedge apb_clk);
+        core_rst_n = 1'b0;
+        apb_rst_n = 1'b0;
+        #(apb_period);
+        scan_mode = 1'b0;
+        #(4.0 * apb_period);
+        apb_rst_n = 1'b1;
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+        wait_status(32'hFF, CORE_READY, 50, "functional mode again: STATUS reset, CORE_READY");
+        expect_registers_reset("functional mode again");
     endtask
 
     // resets swept over every cycle between the START write and the first read
@@ -3118,6 +3436,202 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Legal slaves that the frame must survive
+
+    // the done of a frame, or a fail as soon as a write address has waited 1,000 cycles
+    task automatic wait_done_or_stuck();
+        int limit;
+        int waited;
+
+        limit = rows * 640 + 20000;
+        waited = 0;
+        while (!irq_done && waited < limit) begin
+            @(posedge core_clk);
+            waited++;
+            if (memory.aw_wait_cycles >= 1000) begin
+                fail($sformatf("%s: write address %08x waiting %0d core cycles with WVALID %0d (%0d AWs offered, %0d W bursts)",
+                               case_name, m_axi_awaddr, memory.aw_wait_cycles, m_axi_wvalid, memory.aw_offers,
+                               memory.w_bursts));
+                return;
+            end
+        end
+        check(irq_done == 1'b1, $sformatf("%s: irq_done", case_name), $sformatf("no done within %0d core cycles", limit));
+    endtask
+
+    // AWREADY only once the burst's WVALID is seen (AMBA AXI4 A3.3.1 lets the
+    // slave wait for it), at a read latency of 1 to 64 from the seed
+    task automatic test_aw_waits_w();
+        int aws;
+        int waits;
+
+        serve(SERVE_LOAD, "small");
+        if (!case_loaded) return;
+        memory.read_latency = 1 + (seed * 29) % 64;
+        memory.aw_after_w = inject != "aw_ready" && inject != "w_order";
+        memory.check_w_order = 1'b1;
+        if (inject == "w_order") memory.aw_offers--;
+        $display("     read latency %0d, AWREADY after WVALID", memory.read_latency);
+        aws = memory.aw_offers;
+        waits = memory.aw_waits;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        expect_register(REG_STATUS, BUSY | CORE_READY, $sformatf("%s: STATUS after START", case_name));
+        wait_done_or_stuck();
+        if (!irq_done) return;
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        acknowledge_done();
+        check(memory.aw_offers - aws == expected_writes && memory.aw_waits - waits == expected_writes,
+              $sformatf("%s: each of the %0d AWs waited for its WVALID", case_name, expected_writes),
+              $sformatf("%0d AWs offered, %0d waited", memory.aw_offers - aws, memory.aw_waits - waits));
+    endtask
+
+    // Every row at rho = 64 on a slow memory. +mem=single (the default) is
+    // single-ported, taking one AR or AW only once everything is answered, with
+    // read data and B 2 cycles after the request and the last W beat. +mem=bubbles
+    // holds rvalid low in 60% of cycles at a read latency of 64, and +mem=late
+    // answers the data read of column 0 of stripe 2 (+late_column, +late_stripe)
+    // 265 cycles late.
+    task automatic test_stage2_budget();
+        string       mem;
+        int          late_stripe;
+        int          late_column;
+        int          extra;
+
+        mem = "single";
+        void'($value$plusargs("mem=%s", mem));
+        serve(SERVE_BUILD);
+        if (!case_loaded) return;
+        memory.check_w_order = 1'b1;
+        extra = 0;
+        case (mem)
+            "single": begin
+                memory.single_port = 1'b1;
+                memory.read_latency = 2;
+                memory.write_latency = 2;
+                extra = rows * 640;
+            end
+            "bubbles": begin
+                memory.read_latency = 64;
+                memory.r_bubble = 60;
+                extra = rows * 640;
+            end
+            "late": begin
+                late_stripe = 2;
+                late_column = 0;
+                void'($value$plusargs("late_stripe=%d", late_stripe));
+                void'($value$plusargs("late_column=%d", late_column));
+                memory.read_latency = 64;
+                memory.stall_addr = params[0] + 32'(late_column * rows + 16 * late_stripe);
+                memory.stall_cycles = 265;
+                extra = 265;
+            end
+            default: begin
+                fail($sformatf("stage2_budget: unknown +mem=%s", mem));
+                return;
+            end
+        endcase
+        $display("     memory %s", mem);
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        expect_register(REG_STATUS, BUSY | CORE_READY, $sformatf("%s: STATUS after START", case_name));
+        wait_done(extra);
+        if (!irq_done) return;
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        acknowledge_done();
+        if (mem == "late")
+            check(memory.stall_seen, $sformatf("%s: the read of column %0d of stripe %0d answered 265 cycles late",
+                                               case_name, late_column, late_stripe));
+    endtask
+
+    // A START written while BUSY, in a transfer that apb_rst_n alone holds by
+    // apb_pready, is refused. The seed moves the reset's fall over the access
+    // cycle and the start of the transfer over the frame.
+    task automatic test_start_held_reset();
+        logic [31:0] value;
+        bit          slverr;
+        real         phase;
+        longint      fall;
+        longint      released;
+        int          waited;
+        int          rises;
+
+        serve(SERVE_LOAD, "workload");
+        if (!case_loaded) return;
+        memory.read_latency = 64;
+        memory.check_w_order = 1'b1;
+        serve(SERVE_PROGRAM);
+        apb_write(REG_CTRL, IRQ_EN);
+        start_frame();
+        irq_expect = 0;
+        expect_register(REG_STATUS, BUSY | CORE_READY, "first frame: BUSY");
+        wait_mid_write((1 + seed % 3) * (191 - pad) + 5);
+
+        // the reset falls between PENABLE's rise and the edge that would complete the transfer
+        phase = 1.0 + real'((seed * 7) % 19);
+        rises = irq_rises;
+        @(negedge apb_clk);
+        fork
+            apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, value, slverr, 1'b1);
+            begin
+                @(posedge apb_clk);
+                @(negedge apb_clk);
+                #(phase);
+                apb_rst_n = inject == "no_apb_reset";
+                fall = core_cycle;
+                #(4.0 * apb_period);
+                apb_rst_n = 1'b1;
+                released = core_cycle;
+            end
+        join
+        $display("     APB reset %0.1f ns after PENABLE rose, core cycle %0d", phase, fall);
+        check(!slverr && transfer_end_cycle > released,
+              "START held through the APB reset: completes after it without PSLVERR",
+              $sformatf("PSLVERR %0d, ended at core cycle %0d, APB reset released at %0d",
+                        slverr, transfer_end_cycle, released));
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY,
+                        "START held through the APB reset: refused, START_REFUSED set, not BUSY");
+
+        // the abandoned frame drains, then the port stays quiet
+        waited = 0;
+        while ((memory.read_outstanding != 0 || memory.write_outstanding != 0 || memory.w_beat != 0
+                || memory.write_queue.size() != 0) && waited < 5000) begin
+            @(posedge core_clk);
+            waited++;
+        end
+        check(waited < 5000, "APB reset: the abandoned frame drains",
+              $sformatf("%0d reads, %0d writes outstanding", memory.read_outstanding, memory.write_outstanding));
+        $display("     drain over %0d core cycles after the fall", core_cycle - fall);
+        memory.clear_record();
+        memory.quiet_from = core_cycle;
+        core_cycles(3000);
+        memory.quiet_from = -1;
+        check(!memory.first_read_seen && memory.writes_accepted == 0,
+              "START held through the APB reset: no AXI transaction after the drain",
+              $sformatf("first read at %08x in core cycle %0d, %0d reads and %0d writes",
+                        memory.first_read_addr, memory.first_read_cycle, memory.reads_accepted, memory.writes_accepted));
+        expect_register(REG_CTRL, 32'h0, "START held through the APB reset: IRQ_EN not written");
+        expect_register(REG_STATUS, START_REFUSED | CORE_READY,
+                        "START held through the APB reset: still refused, no DONE");
+        check(!irq_done && irq_rises == rises, "START held through the APB reset: irq_done low");
+        if (fail_count > 0) return;
+
+        // a real descriptor after it
+        serve(SERVE_LOAD, "workload");
+        serve(SERVE_PROGRAM);
+        start_frame();
+        expect_register(REG_STATUS, BUSY | CORE_READY, "START after the refused one: BUSY, START_REFUSED cleared");
+        wait_done();
+        check_start_latency();
+        serve(SERVE_RESULTS);
+        acknowledge_done();
+        check_refused_coverage();
+    endtask
+
+    // ------------------------------------------------------------------
     // Main sequence
 
     initial begin
@@ -3181,6 +3695,9 @@
             "start_in_drain": test_start_in_drain();
             "late_rows":   test_late_rows();
             "refill_sweep": test_refill_sweep();
+            "aw_waits_w":  test_aw_waits_w();
+            "stage2_budget": test_stage2_budget();
+            "start_held_reset": test_start_held_reset();
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
