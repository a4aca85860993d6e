--- a/rtl/fec_tile.v
+++ b/rtl/fec_tile.v
@@ -428,105 +428,233 @@
     endgenerate
 
     // ------------------------------------------------------------------
-    // Corrections: a lane slot holds a request until its bank takes the read. A bank
-    // runs one correction at a time, so its address, byte and value are held once
-    // while the read passes the port register, the macro and the read register, and
-    // the value is then turned into the byte to write under the byte mask. They load
-    // whenever a lane wants the idle bank, granted or not, to keep the grant off
-    // their enables.
+    // Corrections. A lane hands its correction to a two-entry slot, so it can offer
+    // one every cycle. Each bank keeps a queue of two read-modify-writes: reads go
+    // out back to back whenever the bank is free, each read's byte comes back three
+    // cycles later and is turned into the byte to write, and the writes follow in
+    // order. A lane waits only while its bank's queue is full, never behind the sweep
+    // or write-back reads of another bank.
 
+    localparam QUEUE = 2;
+    localparam POINTER = $clog2(QUEUE);
+
+    // slot entry 0 is offered to the banks, the skid entry catches the next correction
     reg  [LANES-1:0]   slot_valid;
     reg  [LANES-1:0]   slot_half;
     reg  [4*LANES-1:0] slot_row;
     reg  [8*LANES-1:0] slot_col;
     reg  [8*LANES-1:0] slot_value;
-    wire [LANES-1:0]   slot_grant;
-    wire [LANES-1:0]   slot_take = corr_valid & ~slot_valid;
+    reg  [LANES-1:0]   skid_valid;
+    reg  [LANES-1:0]   skid_half;
+    reg  [4*LANES-1:0] skid_row;
+    reg  [8*LANES-1:0] skid_col;
+    reg  [8*LANES-1:0] skid_value;
+    reg  [LANES-1:0]   slot_grant;
+    wire [LANES-1:0]   slot_take = corr_valid & ~skid_valid;
 
-    assign corr_ready = ~slot_valid;
+    assign corr_ready = ~skid_valid;
 
     generate
         for (n = 0; n < LANES; n = n + 1) begin : g_slot
+            wire slot_free = !slot_valid[n] || slot_grant[n];
+
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
                     slot_valid[n] <= 1'b0;
-                    slot_half[n] <= 1'b0;
-                    slot_row[4*n +: 4] <= 4'd0;
-                    slot_col[8*n +: 8] <= 8'd0;
-                    slot_value[8*n +: 8] <= 8'd0;
-                end else if (slot_take[n]) begin
-                    slot_valid[n] <= 1'b1;
+                    skid_valid[n] <= 1'b0;
+                end else begin
+                    if (slot_free)
+                        slot_valid[n] <= skid_valid[n] || slot_take[n];
+                    if (slot_free)
+                        skid_valid[n] <= 1'b0;
+                    else if (slot_take[n])
+                        skid_valid[n] <= 1'b1;
+                end
+            end
+
+            always @(posedge clk) begin
+                if (slot_free && skid_valid[n]) begin
+                    slot_half[n] <= skid_half[n];
+                    slot_row[4*n +: 4] <= skid_row[4*n +: 4];
+                    slot_col[8*n +: 8] <= skid_col[8*n +: 8];
+                    slot_value[8*n +: 8] <= skid_value[8*n +: 8];
+                end else if (slot_free && slot_take[n]) begin
                     slot_half[n] <= corr_half[n];
                     slot_row[4*n +: 4] <= corr_row[4*n +: 4];
                     slot_col[8*n +: 8] <= corr_col[8*n +: 8];
                     slot_value[8*n +: 8] <= corr_value[8*n +: 8];
-                end else if (slot_grant[n]) begin
-                    slot_valid[n] <= 1'b0;
+                end
+                if (!slot_free && slot_take[n]) begin
+                    skid_half[n] <= corr_half[n];
+                    skid_row[4*n +: 4] <= corr_row[4*n +: 4];
+                    skid_col[8*n +: 8] <= corr_col[8*n +: 8];
+                    skid_value[8*n +: 8] <= corr_value[8*n +: 8];
                 end
             end
         end
     endgenerate
 
-    reg  [7:0]  fix1_valid;
-    reg  [7:0]  fix2_valid;
-    reg  [7:0]  fix3_valid;
-    reg  [7:0]  fix_write_valid;
-    reg  [63:0] fix_address;
-    reg  [15:0] fix_byte;
-    reg  [63:0] fix_value;
-    wire [7:0]  fix_busy = fix1_valid | fix2_valid | fix3_valid | fix_write_valid;
+    // Slots into bank queues, lowest lane first
+    reg     [7:0]  enqueue;
+    reg     [63:0] enqueue_address;
+    reg     [15:0] enqueue_byte;
+    reg     [63:0] enqueue_value;
+    wire    [7:0]  queue_full;
+    integer        lane;
+    integer        bank;
+
+    always @(*) begin
+        enqueue = 8'd0;
+        slot_grant = {LANES{1'b0}};
+        enqueue_address = 64'd0;
+        enqueue_byte = 16'd0;
+        enqueue_value = 64'd0;
+        for (lane = 0; lane < LANES; lane = lane + 1) begin
+            for (bank = 0; bank < 8; bank = bank + 1) begin
+                if (slot_valid[lane] && slot_col[8*lane +: 3] == bank
+                    && !queue_full[bank] && !enqueue[bank]) begin
+                    enqueue[bank] = 1'b1;
+                    slot_grant[lane] = 1'b1;
+                    enqueue_address[8*bank +: 8] = {slot_half[lane], slot_row[4*lane+2 +: 2], slot_col[8*lane+3 +: 5]};
+                    enqueue_byte[2*bank +: 2] = slot_row[4*lane +: 2];
+                    enqueue_value[8*bank +: 8] = slot_value[8*lane +: 8];
+                end
+            end
+        end
+    end
+
+    wire [7:0]  queue_half0;
+    wire [7:0]  queue_half1;
+    wire [7:0]  queue_read;
+    wire [7:0]  queue_write;
+    wire [63:0] queue_read_address;
+    wire [63:0] queue_write_address;
+    wire [15:0] queue_write_byte;
+    wire [63:0] queue_write_value;
+    wire [7:0]  fix_read_grant;
     wire [7:0]  fix_write_grant;
-    wire [7:0]  lane_read_grant;
-    reg  [7:0]  lane_want_banks;
-    wire [63:0] lane_read_address;
-    wire [15:0] lane_read_byte;
-    wire [63:0] lane_read_value;
 
     generate
-        for (b = 0; b < 8; b = b + 1) begin : g_fix
-            wire [7:0] old_byte = bank_read_data[32*b + 8*fix_byte[2*b +: 2] +: 8];
+        for (b = 0; b < 8; b = b + 1) begin : g_queue
+            reg [QUEUE-1:0]   valid;
+            reg [QUEUE-1:0]   issued;
+            reg [QUEUE-1:0]   ready;
+            reg [8*QUEUE-1:0] address;
+            reg [2*QUEUE-1:0] byte_select;
+            reg [8*QUEUE-1:0] value;
+            reg [POINTER-1:0]    tail;
+            reg [POINTER-1:0]    next_read;
+            reg [POINTER-1:0]    head;
+
+            // port register, macro latch, bank read register
+            reg [2:0]         read_valid;
+            reg [3*POINTER-1:0]  read_entry;
+
+            wire [POINTER-1:0] returned = read_entry[3*POINTER-1 -: POINTER];
+            wire [1:0] returned_byte = byte_select[2*returned +: 2];
+            wire [7:0] old_byte = bank_read_data[32*b + 8*returned_byte +: 8];
+            integer    entry;
+
+            assign queue_full[b] = valid[tail];
+            assign queue_read[b] = valid[next_read] && !issued[next_read];
+            assign queue_write[b] = ready[head];
+            assign queue_read_address[8*b +: 8] = address[8*next_read +: 8];
+            assign queue_write_address[8*b +: 8] = address[8*head +: 8];
+            assign queue_write_byte[2*b +: 2] = byte_select[2*head +: 2];
+            assign queue_write_value[8*b +: 8] = value[8*head +: 8];
+
+            reg half0;
+            reg half1;
+
+            always @(*) begin
+                half0 = 1'b0;
+                half1 = 1'b0;
+                for (entry = 0; entry < QUEUE; entry = entry + 1) begin
+                    if (valid[entry] && !address[8*entry+7])
+                        half0 = 1'b1;
+                    if (valid[entry] && address[8*entry+7])
+                        half1 = 1'b1;
+                end
+            end
+
+            assign queue_half0[b] = half0;
+            assign queue_half1[b] = half1;
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
-                    fix1_valid[b] <= 1'b0;
-                    fix2_valid[b] <= 1'b0;
-                    fix3_valid[b] <= 1'b0;
-                    fix_write_valid[b] <= 1'b0;
-                    fix_address[8*b +: 8] <= 8'd0;
-                    fix_byte[2*b +: 2] <= 2'd0;
-                    fix_value[8*b +: 8] <= 8'd0;
+                    valid <= {QUEUE{1'b0}};
+                    issued <= {QUEUE{1'b0}};
+                    ready <= {QUEUE{1'b0}};
+                    tail <= {POINTER{1'b0}};
+                    next_read <= {POINTER{1'b0}};
+                    head <= {POINTER{1'b0}};
+                    read_valid <= 3'd0;
+                    read_entry <= {3*POINTER{1'b0}};
                 end else begin
-                    fix1_valid[b] <= lane_read_grant[b];
-                    fix2_valid[b] <= fix1_valid[b];
-                    fix3_valid[b] <= fix2_valid[b];
-                    if (lane_want_banks[b]) begin
-                        fix_address[8*b +: 8] <= lane_read_address[8*b +: 8];
-                        fix_byte[2*b +: 2] <= lane_read_byte[2*b +: 2];
-                        fix_value[8*b +: 8] <= lane_read_value[8*b +: 8];
+                    for (entry = 0; entry < QUEUE; entry = entry + 1) begin
+                        if (enqueue[b] && tail == entry[POINTER-1:0]) begin
+                            valid[entry] <= 1'b1;
+                            issued[entry] <= 1'b0;
+                            ready[entry] <= 1'b0;
+                        end else begin
+                            if (fix_read_grant[b] && next_read == entry[POINTER-1:0])
+                                issued[entry] <= 1'b1;
+                            if (read_valid[2] && returned == entry[POINTER-1:0])
+                                ready[entry] <= 1'b1;
+                            if (fix_write_grant[b] && head == entry[POINTER-1:0]) begin
+                                valid[entry] <= 1'b0;
+                                ready[entry] <= 1'b0;
+                            end
+                        end
                     end
-                    if (fix3_valid[b]) begin
-                        fix_write_valid[b] <= 1'b1;
-                        fix_value[8*b +: 8] <= old_byte ^ fix_value[8*b +: 8];
-                    end else if (fix_write_grant[b]) begin
-                        fix_write_valid[b] <= 1'b0;
+                    if (enqueue[b])
+                        tail <= tail + 1'b1;
+                    if (fix_read_grant[b])
+                        next_read <= next_read + 1'b1;
+                    if (fix_write_grant[b])
+                        head <= head + 1'b1;
+                    read_valid <= {read_valid[1:0], fix_read_grant[b]};
+                    read_entry <= {read_entry[2*POINTER-1:0], next_read};
+                end
+            end
+
+            always @(posedge clk) begin
+                for (entry = 0; entry < QUEUE; entry = entry + 1) begin
+                    if (enqueue[b] && tail == entry[POINTER-1:0]) begin
+                        address[8*entry +: 8] <= enqueue_address[8*b +: 8];
+                        byte_select[2*entry +: 2] <= enqueue_byte[2*b +: 2];
+                        value[8*entry +: 8] <= enqueue_value[8*b +: 8];
+                    end else if (read_valid[2] && returned == entry[POINTER-1:0]) begin
+                        value[8*entry +: 8] <= old_byte ^ value[8*entry +: 8];
                     end
                 end
             end
+
+            property enqueue_has_room;
+                @(posedge clk) disable iff (!rst_n) enqueue[b] |-> !valid[tail];
+            endproperty
+
+            property write_in_order;
+                @(posedge clk) disable iff (!rst_n) fix_write_grant[b] |-> (valid[head] && issued[head]);
+            endproperty
+
+            assert property (enqueue_has_room);
+            assert property (write_in_order);
         end
     endgenerate
 
     // ------------------------------------------------------------------
     // Hazards, registered for the next cycle
 
-    // A write-back read waits for corrections of its half still in flight at its bank
-    // and for lane slots on its column, so it never reads a byte before its fix. The
-    // flag is formed from the engine's next column and counts corrections taken in
-    // this cycle, and it lags one cycle behind a finished write, which only delays.
+    // A write-back read waits for corrections of its half still queued at its bank and
+    // for lane slots on its column, so it never reads a byte before its fix. The flag
+    // is formed from the engine's next column and counts corrections taken in this
+    // cycle, and it lags one cycle behind a finished write, which only delays.
     generate
         for (e = 0; e < 2; e = e + 1) begin : g_engine_hazard
             reg [1:0] pending;
             integer   side;
-            integer   lane;
+            integer   owner;
 
             // side 0 is the column held, side 1 the column offered
             always @(*) begin
@@ -535,11 +663,13 @@
                     reg       half;
                     col = (side == 1) ? wb_req_col : engine_col[8*e +: 8];
                     half = (side == 1) ? wb_req_half : engine_half[e];
-                    pending[side] = fix_busy[col[2:0]] && fix_address[8*col[2:0]+7] == half;
-                    for (lane = 0; lane < LANES; lane = lane + 1) begin
-                        if (slot_valid[lane] && slot_half[lane] == half && slot_col[8*lane +: 8] == col)
+                    pending[side] = half ? queue_half1[col[2:0]] : queue_half0[col[2:0]];
+                    for (owner = 0; owner < LANES; owner = owner + 1) begin
+                        if (slot_valid[owner] && slot_half[owner] == half && slot_col[8*owner +: 8] == col)
+                            pending[side] = 1'b1;
+                        if (skid_valid[owner] && skid_half[owner] == half && skid_col[8*owner +: 8] == col)
                             pending[side] = 1'b1;
-                        if (slot_take[lane] && corr_half[lane] == half && corr_col[8*lane +: 8] == col)
+                        if (slot_take[owner] && corr_half[owner] == half && corr_col[8*owner +: 8] == col)
                             pending[side] = 1'b1;
                     end
                 end
@@ -553,7 +683,6 @@
             end
         end
     endgenerate
-
     // A fill word waits while a write-back engine still has reads of that column to
     // issue, counting an engine that takes the column in this cycle.
     generate
@@ -598,59 +727,15 @@
 
     assign engine_grant[0] = engine_request[0] && !sweep_banks[engine_col[2:0]];
     assign engine_grant[1] = engine_request[1] && !(sweep_banks[engine_col[10:8]] || engine0_banks[engine_col[10:8]]);
-    assign fix_write_grant = fix_write_valid & ~taken_engine;
 
-    // Lane reads: the lowest lane wins a bank whose correction pipeline is idle.
-    // Each bank is written at a constant position, because the mutant check's reader
-    // left variable part-select writes in this block at zero.
-    reg [LANES-1:0]   slot_grant_reg;
-    reg [63:0]        lane_address_reg;
-    reg [15:0]        lane_byte_reg;
-    reg [63:0]        lane_value_reg;
-    integer           lane;
-    integer           bank;
-
-    always @(*) begin
-        lane_want_banks = 8'd0;
-        slot_grant_reg = {LANES{1'b0}};
-        lane_address_reg = 64'd0;
-        lane_byte_reg = 16'd0;
-        lane_value_reg = 64'd0;
-        for (lane = 0; lane < LANES; lane = lane + 1) begin
-            for (bank = 0; bank < 8; bank = bank + 1) begin
-                if (slot_valid[lane] && slot_col[8*lane +: 3] == bank
-                    && !fix_busy[bank] && !lane_want_banks[bank]) begin
-                    lane_want_banks[bank] = 1'b1;
-                    slot_grant_reg[lane] = !taken_engine[bank];
-                    lane_address_reg[8*bank +: 8] = {slot_half[lane], slot_row[4*lane+2 +: 2], slot_col[8*lane+3 +: 5]};
-                    lane_byte_reg[2*bank +: 2] = slot_row[4*lane +: 2];
-                    lane_value_reg[8*bank +: 8] = slot_value[8*lane +: 8];
-                end
-            end
-        end
-    end
-
-    assign lane_read_grant = lane_want_banks & ~taken_engine;
-    assign slot_grant = slot_grant_reg;
-    assign lane_read_address = lane_address_reg;
-    assign lane_read_byte = lane_byte_reg;
-    assign lane_read_value = lane_value_reg;
-
-    // Fills keep off every bank with a waiting lane slot, even one whose correction
-    // pipeline is still busy. This costs a fill a few cycles behind a correction and
-    // keeps both the correction pipeline and the lane grant off the fill grant.
-    reg [7:0] slot_banks;
-    integer   slot;
-
-    always @(*) begin
-        slot_banks = 8'd0;
-        for (slot = 0; slot < LANES; slot = slot + 1) begin
-            if (slot_valid[slot])
-                slot_banks[slot_col[8*slot +: 3]] = 1'b1;
-        end
-    end
-
-    wire [7:0] taken_fix = taken_engine | fix_write_valid | slot_banks;
+    // A queue writes before it reads, which frees its entries soonest.
+    assign fix_write_grant = queue_write & ~taken_engine;
+    assign fix_read_grant = queue_read & ~queue_write & ~taken_engine;
+
+    // A fill write takes a bank only in a cycle that its queue leaves free. The fill
+    // of a column follows the write-back read of its stripe two stripes earlier, which
+    // waits for that half's corrections, so no queued correction holds its word.
+    wire [7:0] taken_fix = taken_engine | queue_write | queue_read;
 
     assign writer_grant[0] = writer_request[0] && !taken_fix[writer_col[2:0]];
     assign writer_grant[1] = writer_request[1] && !taken_fix[writer_col[10:8]];
@@ -674,25 +759,24 @@
                     address = {engine_half[0], engine_next[1:0], engine_col[7:3]};
                 else if (engine1_banks[b])
                     address = {engine_half[1], engine_next[4:3], engine_col[15:11]};
-                else if (fix_write_valid[b])
-                    address = fix_address[8*b +: 8];
-                else if (lane_want_banks[b])
-                    address = lane_read_address[8*b +: 8];
+                else if (queue_write[b])
+                    address = queue_write_address[8*b +: 8];
+                else if (queue_read[b])
+                    address = queue_read_address[8*b +: 8];
                 else
                     address = writer_address;
             end
 
             wire writer_wins = writer_here && !taken_fix[b];
 
-            assign bank_enable[b] = taken_engine[b] || fix_write_valid[b] || lane_want_banks[b] || writer_wins;
-            assign bank_write[b] = !taken_engine[b] && (fix_write_valid[b] || writer_wins);
-            assign bank_mask[4*b +: 4] = fix_write_valid[b] ? (4'b0001 << fix_byte[2*b +: 2]) : 4'b1111;
+            assign bank_enable[b] = taken_engine[b] || queue_write[b] || queue_read[b] || writer_wins;
+            assign bank_write[b] = !taken_engine[b] && (queue_write[b] || writer_wins);
+            assign bank_mask[4*b +: 4] = queue_write[b] ? (4'b0001 << queue_write_byte[2*b +: 2]) : 4'b1111;
             assign bank_address[8*b +: 8] = address;
-            assign bank_write_data[32*b +: 32] = fix_write_valid[b] ? {4{fix_value[8*b +: 8]}}
-                                                                    : writer_data[128*W + 32*writer_word[1:0] +: 32];
+            assign bank_write_data[32*b +: 32] = queue_write[b] ? {4{queue_write_value[8*b +: 8]}}
+                                                                : writer_data[128*W + 32*writer_word[1:0] +: 32];
         end
     endgenerate
-
     // ------------------------------------------------------------------
     // Banks
 
