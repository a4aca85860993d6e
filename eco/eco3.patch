--- a/rtl/fec_apb_regs.v
+++ b/rtl/fec_apb_regs.v
@@ -65,31 +65,38 @@
     reg  [31:0] read_q;
     reg         error_q;
     reg         refused_q;
+    reg         setup_q;
+    reg         reset_hold;
     reg         start_refused;
     reg         done_seen;
     reg         irq_q;
 
     wire        crossing_rst_n;
+    wire        core_ready_sync;
     wire        done_sync;
 
     wire [2:0]  word = apb_paddr[4:2];
     wire        unmapped = |apb_paddr[11:5];
     wire        access = apb_psel & apb_penable;
     wire        sample = apb_psel & ~(apb_penable & apb_pready);
-    wire        refused = apb_pwrite & (word == ADDR_CTRL) & apb_pwdata[0] & (busy | ~core_ready);
+    // A transfer held by pready through an APB reset had no setup cycle after
+    // it. reset_hold marks that, except for a setup cycle at the edge before
+    // (setup_q), which the reset still held.
+    wire        held = reset_hold & apb_penable & ~setup_q;
+    wire        refused = apb_pwrite & (word == ADDR_CTRL) & apb_pwdata[0] & (busy | ~core_ready_sync | held);
     wire        write_ok = access & apb_pready & apb_pwrite & ~error_q & ~refused_q;
     wire        start_ok = write_ok & (word == ADDR_CTRL) & apb_pwdata[0];
     // a refused START completes; a START that completes while CORE_READY is
     // already low (a core reset starting in its access cycle) is lost too
     wire        refusal_done = access & apb_pready & refused_q;
-    wire        start_lost = start_ok & ~core_ready;
+    wire        start_lost = start_ok & ~core_ready_sync;
     wire        refused_clear = write_ok & (word == ADDR_STATUS) & apb_pwdata[5];
     wire        done_event = done_sync ^ done_seen;
 
     // A frame end is visible in the cycle that it arrives, one cycle before
     // the status flops take it, to keep DONE within three apb_clk cycles of
     // the last write response.
-    wire        done_arrive = done_event & busy;
+    wire        done_arrive = done_event & busy & core_ready_sync;
     wire        done_view = done | done_arrive;
     wire        axi_err_view = axi_err | (done_arrive & done_axi_err);
     wire [10:0] corrected_view = done_arrive ? done_corrected : corrected;
@@ -99,7 +106,7 @@
 
     reg  [31:0] read_mux;
 
-    // the crossing ends are cleared by either reset
+    // the start toggle is cleared by either reset
     assign crossing_rst_n = rst_n & core_ready;
 
     // no transfer completes until two cycles after the reset is released
@@ -113,7 +120,7 @@
     always @(*) begin
         case (word)
             ADDR_CTRL:        read_mux = {30'd0, irq_en, 1'b0};
-            ADDR_STATUS:      read_mux = {26'd0, start_refused, core_ready, aborted, axi_err_view, done_view,
+            ADDR_STATUS:      read_mux = {26'd0, start_refused, core_ready_sync, aborted, axi_err_view, done_view,
                                           busy & ~done_arrive};
             ADDR_FRAME_BASE:  read_mux = {frame_base, 4'd0};
             ADDR_BITMAP_BASE: read_mux = {bitmap_base, 3'd0};
@@ -137,6 +144,15 @@
             read_q <= 32'd0;
         error_q <= sample & unmapped;
         refused_q <= sample & refused & ~unmapped;
+        setup_q <= apb_psel & ~apb_penable;
+    end
+
+    // set through an APB reset, cleared by the first setup cycle after it
+    always @(posedge apb_clk or negedge rst_n) begin
+        if (!rst_n)
+            reset_hold <= 1'b1;
+        else if (apb_psel & ~apb_penable)
+            reset_hold <= 1'b0;
     end
 
     // START_REFUSED: set by a refused START and by a lost one, cleared by an
@@ -174,7 +190,7 @@
                     aborted <= 1'b0;
             end
 
-            if (!core_ready) begin
+            if (!core_ready_sync) begin
                 busy <= 1'b0;
                 if (busy)
                     aborted <= 1'b1;
@@ -230,17 +246,25 @@
         end
     end
 
-    // start toggle and held descriptor
+    // start toggle
     always @(posedge apb_clk or negedge crossing_rst_n) begin
-        if (!crossing_rst_n) begin
+        if (!crossing_rst_n)
             start_toggle <= 1'b0;
+        else if (start_ok)
+            start_toggle <= ~start_toggle;
+    end
+
+    // The held descriptor keeps its value through an APB reset, because the
+    // core may be taking it for a START from just before the reset. A core
+    // reset clears it together with the core end.
+    always @(posedge apb_clk or negedge core_ready) begin
+        if (!core_ready) begin
             desc_frame_base <= 32'd0;
             desc_bitmap_base <= 32'd0;
             desc_rows_code <= 2'd0;
             desc_pad <= 8'd0;
             desc_punc <= 6'd0;
         end else if (start_ok) begin
-            start_toggle <= ~start_toggle;
             desc_frame_base <= {frame_base, 4'd0};
             desc_bitmap_base <= {bitmap_base, 3'd0};
             desc_rows_code <= rows_code;
@@ -249,16 +273,27 @@
         end
     end
 
-    // done toggle from the core
+    // Core ready for the status logic. The input falls at once with core_rst_n,
+    // so every data use takes it through this synchronizer, which has no reset
+    // so that it is valid when an APB reset ends.
+    fec_sync u_core_ready_sync (
+        .clk   (apb_clk),
+        .rst_n (1'b1),
+        .d     (core_ready),
+        .q     (core_ready_sync)
+    );
+
+    // Done toggle from the core. Its core end is cleared by the APB reset only,
+    // so this end takes the APB reset only.
     fec_sync u_done_sync (
         .clk   (apb_clk),
-        .rst_n (crossing_rst_n),
+        .rst_n (rst_n),
         .d     (done_toggle),
         .q     (done_sync)
     );
 
-    always @(posedge apb_clk or negedge crossing_rst_n) begin
-        if (!crossing_rst_n)
+    always @(posedge apb_clk or negedge rst_n) begin
+        if (!rst_n)
             done_seen <= 1'b0;
         else
             done_seen <= done_sync;
--- a/rtl/fec_bm.v
+++ b/rtl/fec_bm.v
@@ -724,7 +724,9 @@
     assign flag_req = ((state == ST_INIT) || (state == ST_ERASE)) && (req_cnt != 6'd32)
                    && (({1'b0, inflight} + fifo_cnt) < 3'd4);
     assign flag_addr = {half_q, row_q, req_cnt[4:0]};
-    assign busy = (state != ST_IDLE) && (state != ST_DONE);
+    // An overflow can end the row with flag reads still in flight. They count as
+    // busy, so the lane cannot restart this stage before their data is back.
+    assign busy = ((state != ST_IDLE) && (state != ST_DONE)) || (inflight != 2'd0);
     assign row_half = half_q;
     assign row_index = row_q;
     assign length = len_l;
@@ -738,4 +740,18 @@
         end
     endgenerate
 
+    // ------------------------------------------------------------------
+    // checks
+
+    property read_data_expected;
+        @(posedge clk) disable iff (!rst_n) !(flag_rvalid && (inflight == 2'd0));
+    endproperty
+
+    property start_with_no_read;
+        @(posedge clk) disable iff (!rst_n) !(start && (inflight != 2'd0));
+    endproperty
+
+    assert property (read_data_expected) else $error("flag read data with no read outstanding");
+    assert property (start_with_no_read) else $error("stage 1 restarted with flag reads in flight");
+
 endmodule
--- a/rtl/fec_chien_forney.v
+++ b/rtl/fec_chien_forney.v
@@ -4,6 +4,7 @@
 // Omega / (odd part of Lambda), which equals X * Omega / Lambda' at that point. Found
 // values go into a shift register; after the search it is shifted out 64 times,
 // offering each nonzero entry on the correction port only when the row has passed.
+// busy stays high until the last correction is taken and the outcome is out.
 module fec_chien_forney (
     input  wire         clk,
     input  wire         rst_n,
@@ -345,4 +346,19 @@
     assign corr_col = entry[63][15:8];
     assign corr_value = entry[63][7:0];
 
+    // ------------------------------------------------------------------
+    // checks
+
+    property start_when_idle;
+        @(posedge clk) disable iff (!rst_n) !(start && busy);
+    endproperty
+
+    property correction_held;
+        @(posedge clk) disable iff (!rst_n) (corr_valid && !corr_ready)
+            |=> (corr_valid && $stable({corr_half, corr_row, corr_col, corr_value}));
+    endproperty
+
+    assert property (start_when_idle) else $error("stage 2 restarted before its last correction was taken");
+    assert property (correction_held) else $error("correction withdrawn before the tile took it");
+
 endmodule
--- a/rtl/fec_frame_ctrl.v
+++ b/rtl/fec_frame_ctrl.v
@@ -1,10 +1,11 @@
 // Frame control: runs one frame of S = ROWS/16 stripes through the core.
 // Three loosely coupled sequencers share the frame state. The job sequencer
 // fetches stripes 0 and 1, then starts the write-back of stripe k (with the
-// fill of k + 2) 1028 cycles after row 16k + 15 started, and adds up each
-// stripe's rows when its job ends. The sweep sequencer feeds 4-row groups to
-// the syndrome unit and hands their rows to the lanes. The row sequencer
-// starts rows on the fixed schedule of 512/LANES cycles a row.
+// fill of k + 2) 1028 cycles after row 16k + 15 started, or once all 16 rows
+// are done if that is later, and adds up each stripe's rows when its job ends.
+// The sweep sequencer feeds 4-row groups to the syndrome unit and hands their
+// rows to the lanes. The row sequencer starts rows 512/LANES cycles apart, and
+// later when a lane holds a row_start back.
 module fec_frame_ctrl #(
     parameter LANES = 2
 ) (
@@ -99,7 +100,7 @@
 
     fec_sync u_start_sync (
         .clk   (clk),
-        .rst_n (crossing_rst_n),
+        .rst_n (rst_n),
         .d     (start_toggle),
         .q     (start_sync)
     );
@@ -151,13 +152,24 @@
     reg [1:0]  start_lane;
     reg [9:0]  start_wait;
     reg        start_ready;
+    reg        start_sent;
+    reg        start_taking;
+    reg [1:0]  taking_lane;
+    reg [3:0]  free_seen;
+
+    // A lane whose stage 1 still holds its previous row keeps a row_start back,
+    // and its syndrome buffer stays full until it takes it. Meanwhile the gap
+    // timer stands still, so every later row moves by the same delay. synd_free
+    // is registered here to keep the lanes off the row_go path, so the watch
+    // starts a cycle later too and the timer still stops for exactly the wait.
+    wire start_held = start_taking & ~free_seen[taking_lane];
 
     // Row 16k + 15 waits while the previous stripe's job is still pending,
     // so that one job timer is enough.
     wire last_in_stripe = (next_row[3:0] == 4'hf);
     wire timer_busy = job_timer_on | job_due;
     wire row_go = running & ~abort & (next_row <= {1'b0, last_row}) & start_ready
-                & loaded[start_lane] & ~(last_in_stripe & timer_busy);
+                & loaded[start_lane] & ~(last_in_stripe & timer_busy) & ~start_held;
 
     // ------------------------------------------------------------------
     // job sequencer
@@ -281,6 +293,8 @@
 
     // Job timer: the write-back of a stripe starts 1028 cycles after its
     // last row, counted from the row_start pulse to the job_start pulse.
+    // stripe_go also waits for rows_in, which holds the job back while a
+    // stalled lane still works on a row of the stripe.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             job_timer <= 11'd0;
@@ -358,23 +372,38 @@
         end
     end
 
-    always @(posedge clk or negedge crossing_rst_n) begin
-        if (!crossing_rst_n)
+    // An APB reset clears the start toggle, so while the abort lasts the
+    // toggle is compared with its reset value. A START from before the reset
+    // is dropped, and one accepted after its release is kept.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            start_seen <= 1'b0;
+        else if (abort)
             start_seen <= 1'b0;
         else if (launch_frame)
             start_seen <= start_sync;
     end
 
-    // done toggle and its held data, cleared by either reset
+    // The done data is loaded a cycle before the toggle changes. A core reset
+    // near the load clears done_pending, so data it may have cut is never
+    // announced.
+    reg done_pending;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            done_pending <= 1'b0;
+        else
+            done_pending <= running & ~abort & frame_end_q;
+    end
+
+    // done toggle and its held data, cleared by the APB reset only
     always @(posedge clk or negedge crossing_rst_n) begin
         if (!crossing_rst_n) begin
-            done_toggle <= 1'b0;
             done_corrected <= 11'd0;
             done_failed <= 11'd0;
             done_axi_err <= 1'b0;
             done_err_addr <= 32'd0;
         end else if (running & ~abort & frame_end_q) begin
-            done_toggle <= ~done_toggle;
             done_corrected <= total_corrected_next;
             done_failed <= total_failed_next;
             done_axi_err <= frame_error;
@@ -382,6 +411,13 @@
         end
     end
 
+    always @(posedge clk or negedge crossing_rst_n) begin
+        if (!crossing_rst_n)
+            done_toggle <= 1'b0;
+        else if (done_pending)
+            done_toggle <= ~done_toggle;
+    end
+
     // ------------------------------------------------------------------
     // row outcomes
 
@@ -576,13 +612,37 @@
                 start_lane <= (start_lane == LAST_LANE) ? 2'd0 : start_lane + 2'd1;
                 start_wait <= row_gap;
                 start_ready <= 1'b0;
-            end else if (start_wait != 10'd0) begin
+            end else if ((start_wait != 10'd0) & ~start_held) begin
                 start_wait <= start_wait - 10'd1;
                 start_ready <= (start_wait == 10'd1);
             end
         end
     end
 
+    // row_start watch
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_sent <= 1'b0;
+            start_taking <= 1'b0;
+            taking_lane <= 2'd0;
+            free_seen <= 4'd0;
+        end else begin
+            free_seen <= synd_free_lane;
+            if (launch_frame | abort) begin
+                start_sent <= 1'b0;
+                start_taking <= 1'b0;
+            end else begin
+                start_sent <= (row_start_lane != 4'd0);
+                if (start_sent)
+                    start_taking <= 1'b1;
+                else if (~start_held)
+                    start_taking <= 1'b0;
+            end
+            if (row_go)
+                taking_lane <= start_lane;
+        end
+    end
+
     // syndromes waiting in each lane's buffer
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/fec_lane.v
+++ b/rtl/fec_lane.v
@@ -1,7 +1,8 @@
 // Decoder lane: syndrome buffer, stage 1 (fec_bm) and stage 2 (fec_chien_forney).
-// A row runs stage 1 from its row_start and moves to stage 2 exactly 512 cycles later,
-// so the two stages always hold consecutive rows of the lane and the outcome is
-// reported within 1024 cycles of row_start.
+// A row runs stage 1 from its start and moves to stage 2 once 512 cycles have passed,
+// stage 1 has finished it and stage 2 has issued every correction of the row before.
+// A row_start that comes while stage 1 still holds its previous row waits here, and
+// the syndrome buffer stays full until it is taken, so frame control can see the wait.
 module fec_lane (
     input  wire       clk,
     input  wire       rst_n,
@@ -64,10 +65,35 @@
         end
     endgenerate
 
+    // ------------------------------------------------------------------
+    // row start, held until stage 1 has handed its row over
+
+    reg          pending;
+    reg          start_held;
+    reg          held_half;
+    reg  [3:0]   held_index;
+    wire         stage1_go = (row_start || start_held) && !pending;
+    wire         go_half = start_held ? held_half : row_half;
+    wire [3:0]   go_index = start_held ? held_index : row_index;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_held <= 1'b0;
+            held_half <= 1'b0;
+            held_index <= 4'd0;
+        end else if (row_start && pending) begin
+            start_held <= 1'b1;
+            held_half <= row_half;
+            held_index <= row_index;
+        end else if (stage1_go) begin
+            start_held <= 1'b0;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             synd_count <= 7'd0;
-        end else if (row_start) begin
+        end else if (stage1_go) begin
             synd_count <= 7'd0;
         end else if (synd_load) begin
             synd_count <= synd_count + 7'd1;
@@ -77,31 +103,36 @@
     assign synd_free = (synd_count == 7'd0);
 
     // ------------------------------------------------------------------
-    // row timer: stage 2 takes the row 512 cycles after row_start
+    // row timer and handover
 
+    // ripe marks the 512th cycle after the start, and stays until the handover
     reg  [8:0]   timer;
-    reg          timing;
-    wire         handover = timing && (timer == 9'd511);
+    reg          ripe;
+    wire         bm_busy;
+    wire         cf_busy;
+    wire         handover = ripe && !bm_busy && !cf_busy;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             timer <= 9'd0;
-            timing <= 1'b0;
-        end else if (row_start) begin
+            ripe <= 1'b0;
+            pending <= 1'b0;
+        end else if (stage1_go) begin
             timer <= 9'd1;
-            timing <= 1'b1;
-        end else if (timing) begin
+            ripe <= 1'b0;
+            pending <= 1'b1;
+        end else if (handover) begin
+            ripe <= 1'b0;
+            pending <= 1'b0;
+        end else if (pending && !ripe) begin
             timer <= timer + 9'd1;
-            if (timer == 9'd511) begin
-                timing <= 1'b0;
-            end
+            ripe <= (timer == 9'd510);
         end
     end
 
     // ------------------------------------------------------------------
     // stages
 
-    wire         bm_busy;
     wire         bm_half;
     wire [3:0]   bm_row;
     wire [519:0] lambda;
@@ -110,7 +141,6 @@
     wire [6:0]   erasures;
     wire [6:0]   degree;
     wire         overflow;
-    wire         cf_busy;
 
     fec_bm u_bm (
         .clk         (clk),
@@ -118,9 +148,9 @@
         .scan_en     (scan_en),
         .cfg_pad     (cfg_pad),
         .cfg_punc    (cfg_punc),
-        .start       (row_start),
-        .start_half  (row_half),
-        .start_row   (row_index),
+        .start       (stage1_go),
+        .start_half  (go_half),
+        .start_row   (go_index),
         .synd        (synd),
         .flag_req    (flag_req),
         .flag_addr   (flag_addr),
@@ -165,34 +195,18 @@
     );
 
     // ------------------------------------------------------------------
-    // cycle budget checks
-
-    reg  [9:0]   stage2_age;
-
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            stage2_age <= 10'd0;
-        end else if (handover) begin
-            stage2_age <= 10'd1;
-        end else if (cf_busy) begin
-            stage2_age <= stage2_age + 10'd1;
-        end
-    end
-
-    property stage1_in_time;
-        @(posedge clk) disable iff (!rst_n) !(handover && bm_busy);
-    endproperty
+    // checks
 
-    property stage2_free;
-        @(posedge clk) disable iff (!rst_n) !(handover && cf_busy);
+    property handover_when_free;
+        @(posedge clk) disable iff (!rst_n) handover |-> (pending && !bm_busy && !cf_busy);
     endproperty
 
-    property row_in_time;
-        @(posedge clk) disable iff (!rst_n) !(cf_busy && (stage2_age >= 10'd513));
+    property stage1_when_free;
+        @(posedge clk) disable iff (!rst_n) !(stage1_go && pending);
     endproperty
 
-    property start_spacing;
-        @(posedge clk) disable iff (!rst_n) !(row_start && timing);
+    property one_start_held;
+        @(posedge clk) disable iff (!rst_n) !(row_start && start_held);
     endproperty
 
     property start_when_loaded;
@@ -200,14 +214,13 @@
     endproperty
 
     property load_when_free;
-        @(posedge clk) disable iff (!rst_n) !(synd_load && (synd_count == 7'd64));
+        @(posedge clk) disable iff (!rst_n) !(synd_load && ((synd_count == 7'd64) || start_held));
     endproperty
 
-    assert property (stage1_in_time) else $error("stage 1 still busy 512 cycles after row_start");
-    assert property (stage2_free) else $error("stage 2 still busy with the previous row");
-    assert property (row_in_time) else $error("row not done 1024 cycles after row_start");
-    assert property (start_spacing) else $error("row_start less than 512 cycles after the previous one");
+    assert property (handover_when_free) else $error("handover with stage 1 or stage 2 busy");
+    assert property (stage1_when_free) else $error("stage 1 restarted on a row not yet handed over");
+    assert property (one_start_held) else $error("row_start while an earlier row_start still waits");
     assert property (start_when_loaded) else $error("row_start with the syndrome buffer not full");
-    assert property (load_when_free) else $error("syndrome load into a full buffer");
+    assert property (load_when_free) else $error("syndrome load into a full buffer or over a waiting row");
 
 endmodule
--- a/rtl/fec_mover.v
+++ b/rtl/fec_mover.v
@@ -1,6 +1,6 @@
 // Stripe mover: the decoder's AXI4 master.
 // A job walks the columns of a stripe in slots of four cycles. Slot c sends
-// the write-back burst of column c (AW with W beat 0, then W beat 1) and lets
+// the write-back burst of column c (AW, then W beats 0 and 1) and lets
 // the read engine fetch the data and flags of column c of the fill stripe.
 // The write data is read from the tile a few columns ahead into a FIFO, so
 // the W beats keep a fixed distance from the job start whenever the memory
@@ -121,6 +121,7 @@
     reg        slot_wb;
     reg [4:0]  slot_wait;
     reg [18:0] aw_next;
+    reg        w_start;
     reg [3:0]  wr_outstanding;
 
     // write-back data FIFO, eight beats
@@ -197,11 +198,11 @@
     wire launch = slot_open & (slot_wait == 5'd0) & ~m_axi_awvalid & ~m_axi_wvalid & slot_room;
     wire launch_wb = launch & slot_wb;
 
-    // W beat 0 follows the AW handshake, so no W beat ever leads its AW.
-    wire aw_take = m_axi_awvalid & m_axi_awready;
+    // W beat 0 is offered the cycle after AWVALID rises, whatever AWREADY
+    // does, so a slave may wait for WVALID before it takes the address.
     wire w_take = m_axi_wvalid & m_axi_wready;
     wire w_second = w_take & ~m_axi_wlast;
-    wire wfifo_pop = aw_take | w_second;
+    wire wfifo_pop = w_start | w_second;
     wire wfifo_push = wb_valid;
     wire [63:0] wfifo_head = wfifo[wfifo_rd];
 
@@ -334,6 +335,7 @@
         if (!rst_n) begin
             m_axi_awvalid <= 1'b0;
             m_axi_awaddr <= 32'd0;
+            w_start <= 1'b0;
             m_axi_wvalid <= 1'b0;
             m_axi_wlast <= 1'b0;
             m_axi_wdata <= 64'd0;
@@ -345,7 +347,8 @@
                 m_axi_awvalid <= 1'b0;
             end
 
-            if (aw_take) begin
+            w_start <= launch_wb;
+            if (w_start) begin
                 m_axi_wvalid <= 1'b1;
                 m_axi_wlast <= 1'b0;
                 m_axi_wdata <= wfifo_head;
--- a/rtl/gansu_fec.v
+++ b/rtl/gansu_fec.v
@@ -95,11 +95,34 @@
 
     wire core_rst_int_n = core_rst_sync_n;
 
-    // An APB reset abandons the frame. The datapath units are reset by it as
-    // well, so that no half-swept group or loaded lane outlives the frame.
-    // The mover and frame control see it only as abort, and drain the bus.
-    wire abort = ~apb_rst_core_n;
-    wire core_xrst_n = core_rst_int_n & apb_rst_core_n;
+    // An APB reset abandons the frame. The mover and frame control see it only
+    // as abort, and drain the bus. The datapath units are reset by it as well,
+    // so that no half-swept group or loaded lane outlives the frame.
+    // apb_rst_core_n falls at any point of a core_clk cycle, so abort and the
+    // datapath clear come from a second synchronizer and change at a clock edge.
+    // Only the done crossing's core end takes apb_rst_core_n itself.
+    wire apb_rst_seen_n;
+    wire abort_rst_n;
+
+    fec_sync u_abort_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_int_n),
+        .d     (apb_rst_core_n),
+        .q     (apb_rst_seen_n)
+    );
+
+    wire abort = ~apb_rst_seen_n;
+
+    // Scan mode bypasses the synchronizer as in fec_reset_sync, so that the
+    // datapath clear follows the reset ports and not a chain's contents.
+    sky130_fd_sc_hd__mux2_1 u_abort_bypass (
+        .A0 (apb_rst_seen_n),
+        .A1 (apb_rst_core_n),
+        .S  (scan_mode),
+        .X  (abort_rst_n)
+    );
+
+    wire core_xrst_n = core_rst_int_n & abort_rst_n;
 
     // ------------------------------------------------------------------
     // nets
@@ -227,7 +250,7 @@
     ) u_frame_ctrl (
         .clk                 (core_clk),
         .rst_n               (core_rst_int_n),
-        .crossing_rst_n      (core_xrst_n),
+        .crossing_rst_n      (apb_rst_core_n),
         .abort               (abort),
         .start_toggle        (start_toggle),
         .desc_frame_base     (desc_frame_base),
