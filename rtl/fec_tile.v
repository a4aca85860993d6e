// Frame tile: two 16-row stripes in eight 256x32 banks, column c in bank c mod 8.
// The sweep reads one word a cycle for the syndrome unit, four edges from its address
// register to the syndrome input, and never reads a column before its fill is written.
// Beside it we read write-back columns in two engines, run the lanes' correction
// read-modify-writes and write fill beats. Each bank serves the sweep, write-back
// reads, corrections and fills in that order, decided one cycle ahead into the port
// register beside its macro.
module fec_tile #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // sweep
    input  wire                 sweep_start,
    input  wire                 sweep_half,
    input  wire [1:0]           sweep_group,
    output wire                 sweep_busy,
    output reg                  sweep_valid,
    output reg  [7:0]           sweep_col,
    output reg  [31:0]          sweep_word,

    // fill
    input  wire                 fill_begin,
    input  wire                 fill_begin_half,
    input  wire                 fill_valid,
    output wire                 fill_ready,
    input  wire                 fill_half,
    input  wire [7:0]           fill_col,
    input  wire                 fill_beat,
    input  wire [63:0]          fill_data,

    // write-back
    input  wire                 wb_req_valid,
    output wire                 wb_req_ready,
    input  wire                 wb_req_half,
    input  wire [7:0]           wb_req_col,
    output wire                 wb_valid,
    input  wire                 wb_ready,
    output wire [63:0]          wb_data,

    // corrections, one port a lane
    input  wire [LANES-1:0]     corr_valid,
    output wire [LANES-1:0]     corr_ready,
    input  wire [LANES-1:0]     corr_half,
    input  wire [4*LANES-1:0]   corr_row,
    input  wire [8*LANES-1:0]   corr_col,
    input  wire [8*LANES-1:0]   corr_value
);

    genvar b;
    genvar e;
    genvar w;
    genvar n;

    // Bank ports, registered in each bank for the access of the next cycle
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [31:0]  bank_mask;
    wire [63:0]  bank_address;
    wire [255:0] bank_write_data;
    wire [255:0] bank_read_data;

    // ------------------------------------------------------------------
    // Sweep control, bank claim and address (edge 0)

    reg       sweep_active;
    reg       sweep_half_reg;
    reg [1:0] sweep_group_reg;
    reg [7:0] sweep_next;
    reg       sweep_room;
    reg [7:0] filled_count0;
    reg [7:0] filled_count1;

    reg       claim_valid;
    reg [7:0] claim_col;
    reg       address_valid;
    reg [7:0] address_col;

    wire       count0_step;
    wire       count1_step;
    wire [7:0] sweep_filled = sweep_half_reg ? filled_count1 : filled_count0;
    wire       sweep_step = sweep_half_reg ? count1_step : count0_step;

    // A refill of the swept half stops the sweep in the same cycle, because the claim
    // stage sees the filled count one cycle before the address is registered.
    wire sweep_refill = fill_begin && fill_begin_half == sweep_half_reg;
    wire sweep_issue = sweep_active && sweep_room && !sweep_refill;

    // sweep_room is sweep_next < sweep_filled, kept as a flag. Both move by at most one
    // a cycle, so equality tests are enough and the sweep counter sees no comparator.
    wire start_refill = fill_begin && fill_begin_half == sweep_half;
    wire start_room = sweep_half ? (filled_count1 != 8'd0 || count1_step) : (filled_count0 != 8'd0 || count0_step);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep_room <= 1'b0;
        else if (sweep_start)
            sweep_room <= start_room && !start_refill;
        else if (sweep_refill)
            sweep_room <= 1'b0;
        else if (sweep_issue)
            sweep_room <= sweep_step || (sweep_next + 8'd1 != sweep_filled);
        else if (sweep_step)
            sweep_room <= sweep_room || (sweep_next == sweep_filled);
    end

    property sweep_room_exact;
        @(posedge clk) disable iff (!rst_n) sweep_room == (sweep_next < sweep_filled);
    endproperty

    assert property (sweep_room_exact);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_half_reg <= 1'b0;
            sweep_group_reg <= 2'd0;
            sweep_next <= 8'd0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_half_reg <= sweep_half;
            sweep_group_reg <= sweep_group;
            sweep_next <= 8'd0;
        end else if (sweep_issue) begin
            sweep_next <= sweep_next + 8'd1;
            if (sweep_next == 8'd254)
                sweep_active <= 1'b0;
        end
    end

    // The claim holds the sweep's bank for the scheduling cycle. The bank's port
    // register then holds the address at edge 0, alongside address_valid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_valid <= 1'b0;
            claim_col <= 8'd0;
            address_valid <= 1'b0;
            address_col <= 8'd0;
        end else begin
            claim_valid <= sweep_issue;
            if (sweep_issue)
                claim_col <= sweep_next;
            address_valid <= claim_valid;
            if (claim_valid)
                address_col <= claim_col;
        end
    end

    wire [7:0] claim_address = {sweep_half_reg, sweep_group_reg, claim_col[7:3]};

    // Sweep pipeline: macro latch (edge 1), bank read register (edge 2), mux (edge 3)

    reg       stage1_valid;
    reg [7:0] stage1_col;
    reg       stage2_valid;
    reg [7:0] stage2_col;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_col <= 8'd0;
            stage2_valid <= 1'b0;
            stage2_col <= 8'd0;
            sweep_valid <= 1'b0;
            sweep_col <= 8'd0;
        end else begin
            stage1_valid <= address_valid;
            stage1_col <= address_col;
            stage2_valid <= stage1_valid;
            stage2_col <= stage1_col;
            sweep_valid <= stage2_valid;
            sweep_col <= stage2_col;
        end
    end

    // Bank 7 is far from the mux, so nothing but the select logic sits on this path.
    always @(posedge clk) begin
        sweep_word <= bank_read_data[32*stage2_col[2:0] +: 32];
    end

    assign sweep_busy = sweep_active | claim_valid | address_valid | stage1_valid | stage2_valid;

    // Latency check: the syndrome input register adds the fourth edge.
    property sweep_latency_forward;
        @(posedge clk) disable iff (!rst_n) $past(address_valid, 3) |-> (sweep_valid && sweep_col == $past(address_col, 3));
    endproperty

    property sweep_latency_backward;
        @(posedge clk) disable iff (!rst_n) sweep_valid |-> $past(address_valid, 3);
    endproperty

    assert property (sweep_latency_forward);
    assert property (sweep_latency_backward);

    // ------------------------------------------------------------------
    // Fill writers: even columns in writer 0, odd columns in writer 1

    reg  [1:0]   writer_busy;
    reg  [1:0]   writer_half;
    reg  [15:0]  writer_col;
    reg  [3:0]   writer_beats;
    reg  [5:0]   writer_next;
    reg  [255:0] writer_data;
    reg  [1:0]   writer_blocked;
    wire [1:0]   writer_request;
    wire [1:0]   writer_grant;
    wire [1:0]   writer_counted;

    wire fill_writer = fill_col[0];
    wire fill_take_first = !writer_busy[fill_writer];
    wire fill_take_second = writer_busy[fill_writer] && !writer_beats[2*fill_writer+1];

    assign fill_ready = fill_beat ? fill_take_second : fill_take_first;

    wire fill_fire = fill_valid && fill_ready;

    generate
        for (w = 0; w < 2; w = w + 1) begin : g_writer
            wire [2:0] next = writer_next[3*w +: 3];
            wire [7:0] col = writer_col[8*w +: 8];
            wire       done = next[2];
            wire       beat_present = writer_beats[2*w + next[1]];

            assign writer_request[w] = writer_busy[w] && !done && beat_present && !writer_blocked[w];

            wire [7:0] count = writer_half[w] ? filled_count1 : filled_count0;
            assign writer_counted[w] = writer_busy[w] && done && (count == col);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    writer_busy[w] <= 1'b0;
                    writer_half[w] <= 1'b0;
                    writer_col[8*w +: 8] <= 8'd0;
                    writer_beats[2*w +: 2] <= 2'b00;
                    writer_next[3*w +: 3] <= 3'd0;
                end else begin
                    if (fill_fire && fill_writer == w && !fill_beat) begin
                        writer_busy[w] <= 1'b1;
                        writer_half[w] <= fill_half;
                        writer_col[8*w +: 8] <= fill_col;
                        writer_beats[2*w +: 2] <= 2'b01;
                        writer_next[3*w +: 3] <= 3'd0;
                    end else begin
                        if (fill_fire && fill_writer == w)
                            writer_beats[2*w+1] <= 1'b1;
                        if (writer_grant[w])
                            writer_next[3*w +: 3] <= next + 3'd1;
                        if (writer_counted[w] || (fill_begin && fill_begin_half == writer_half[w]))
                            writer_busy[w] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (fill_fire && fill_writer == w) begin
                    if (fill_beat)
                        writer_data[128*w+64 +: 64] <= fill_data;
                    else
                        writer_data[128*w +: 64] <= fill_data;
                end
            end
        end
    endgenerate

    // Filled counts: a column counts once all four words are written, in column order.
    assign count0_step = (writer_counted[0] && !writer_half[0]) || (writer_counted[1] && !writer_half[1]);
    assign count1_step = (writer_counted[0] && writer_half[0]) || (writer_counted[1] && writer_half[1]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled_count0 <= 8'd0;
            filled_count1 <= 8'd0;
        end else begin
            if (fill_begin && !fill_begin_half)
                filled_count0 <= 8'd0;
            else if (count0_step)
                filled_count0 <= filled_count0 + 8'd1;
            if (fill_begin && fill_begin_half)
                filled_count1 <= 8'd0;
            else if (count1_step)
                filled_count1 <= filled_count1 + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Write-back engines, taking requests in turn

    reg  [1:0]   engine_busy;
    reg  [1:0]   engine_half;
    reg  [15:0]  engine_col;
    reg  [5:0]   engine_next;
    reg  [7:0]   engine_taken;
    reg  [7:0]   engine_have;
    wire [255:0] engine_data;
    reg  [1:0]   engine_blocked;
    reg  [1:0]   engine_read1_valid;
    reg  [3:0]   engine_read1_word;
    reg  [5:0]   engine_read1_bank;
    reg  [1:0]   engine_read2_valid;
    reg  [3:0]   engine_read2_word;
    reg  [5:0]   engine_read2_bank;
    reg  [1:0]   engine_read3_valid;
    reg  [3:0]   engine_read3_word;
    reg  [5:0]   engine_read3_bank;
    wire [1:0]   engine_request;
    wire [1:0]   engine_grant;
    wire [1:0]   engine_reading;
    wire [1:0]   engine_accept;

    reg wb_alloc;
    reg wb_out_engine;
    reg wb_out_beat;

    // An engine takes a new column once its last read is issued.
    assign wb_req_ready = !engine_busy[wb_alloc] || engine_next[3*wb_alloc+2];

    wire wb_req_fire = wb_req_valid && wb_req_ready;

    wire [3:0] out_have = engine_have[4*wb_out_engine +: 4];

    assign wb_valid = wb_out_beat ? (out_have[3] && out_have[2]) : (out_have[1] && out_have[0]);
    assign wb_data = engine_data[128*wb_out_engine + 64*wb_out_beat +: 64];

    wire wb_fire = wb_valid && wb_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_alloc <= 1'b0;
            wb_out_engine <= 1'b0;
            wb_out_beat <= 1'b0;
        end else begin
            if (wb_req_fire)
                wb_alloc <= !wb_alloc;
            if (wb_fire) begin
                wb_out_beat <= !wb_out_beat;
                if (wb_out_beat)
                    wb_out_engine <= !wb_out_engine;
            end
        end
    end

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_engine
            wire [2:0] next = engine_next[3*e +: 3];
            wire [2:0] bank = engine_col[8*e +: 3];
            wire [3:0] taken = engine_taken[4*e +: 4];
            wire       deliver = wb_fire && wb_out_engine == e;
            wire [3:0] delivered = wb_out_beat ? 4'b1100 : 4'b0011;
            integer word;

            assign engine_accept[e] = wb_req_fire && wb_alloc == e;

            // A word's slot is reused only after the beat that holds it has left.
            assign engine_reading[e] = engine_busy[e] && !next[2];
            assign engine_request[e] = engine_reading[e] && !taken[next[1:0]] && !engine_blocked[e];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    engine_busy[e] <= 1'b0;
                    engine_half[e] <= 1'b0;
                    engine_col[8*e +: 8] <= 8'd0;
                    engine_next[3*e +: 3] <= 3'd0;
                    engine_taken[4*e +: 4] <= 4'd0;
                    engine_have[4*e +: 4] <= 4'd0;
                    engine_read1_valid[e] <= 1'b0;
                    engine_read1_word[2*e +: 2] <= 2'd0;
                    engine_read1_bank[3*e +: 3] <= 3'd0;
                    engine_read2_valid[e] <= 1'b0;
                    engine_read2_word[2*e +: 2] <= 2'd0;
                    engine_read2_bank[3*e +: 3] <= 3'd0;
                    engine_read3_valid[e] <= 1'b0;
                    engine_read3_word[2*e +: 2] <= 2'd0;
                    engine_read3_bank[3*e +: 3] <= 3'd0;
                end else begin
                    if (engine_accept[e]) begin
                        engine_busy[e] <= 1'b1;
                        engine_half[e] <= wb_req_half;
                        engine_col[8*e +: 8] <= wb_req_col;
                        engine_next[3*e +: 3] <= 3'd0;
                    end else if (engine_grant[e]) begin
                        engine_next[3*e +: 3] <= next + 3'd1;
                    end else if (engine_busy[e] && next[2] && engine_taken[4*e +: 4] == 4'd0) begin
                        engine_busy[e] <= 1'b0;
                    end

                    for (word = 0; word < 4; word = word + 1) begin
                        if (engine_grant[e] && next[1:0] == word[1:0])
                            engine_taken[4*e+word] <= 1'b1;
                        else if (deliver && delivered[word])
                            engine_taken[4*e+word] <= 1'b0;
                        if (engine_read3_valid[e] && engine_read3_word[2*e +: 2] == word[1:0])
                            engine_have[4*e+word] <= 1'b1;
                        else if (deliver && delivered[word])
                            engine_have[4*e+word] <= 1'b0;
                    end

                    // port register (1), macro latch (2), bank read register (3)
                    engine_read1_valid[e] <= engine_grant[e];
                    engine_read1_word[2*e +: 2] <= next[1:0];
                    engine_read1_bank[3*e +: 3] <= bank;
                    engine_read2_valid[e] <= engine_read1_valid[e];
                    engine_read2_word[2*e +: 2] <= engine_read1_word[2*e +: 2];
                    engine_read2_bank[3*e +: 3] <= engine_read1_bank[3*e +: 3];
                    engine_read3_valid[e] <= engine_read2_valid[e];
                    engine_read3_word[2*e +: 2] <= engine_read2_word[2*e +: 2];
                    engine_read3_bank[3*e +: 3] <= engine_read2_bank[3*e +: 3];
                end
            end

            // Each engine keeps its own words and writes them at constant positions. Shared
            // variable part-select writes became two registers on the same bits in the
            // mutant check's reader.
            reg  [127:0] words;
            wire [31:0]  read_word = bank_read_data[32*engine_read3_bank[3*e +: 3] +: 32];
            integer      position;

            always @(posedge clk) begin
                for (position = 0; position < 4; position = position + 1) begin
                    if (engine_read3_valid[e] && engine_read3_word[2*e +: 2] == position[1:0])
                        words[32*position +: 32] <= read_word;
                end
            end

            assign engine_data[128*e +: 128] = words;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Corrections: a lane slot holds a request until its bank takes the read. A bank
    // runs one correction at a time, so its address, byte and value are held once
    // while the read passes the port register, the macro and the read register, and
    // the value is then turned into the byte to write under the byte mask. They load
    // whenever a lane wants the idle bank, granted or not, to keep the grant off
    // their enables.

    reg  [LANES-1:0]   slot_valid;
    reg  [LANES-1:0]   slot_half;
    reg  [4*LANES-1:0] slot_row;
    reg  [8*LANES-1:0] slot_col;
    reg  [8*LANES-1:0] slot_value;
    wire [LANES-1:0]   slot_grant;
    wire [LANES-1:0]   slot_take = corr_valid & ~slot_valid;

    assign corr_ready = ~slot_valid;

    generate
        for (n = 0; n < LANES; n = n + 1) begin : g_slot
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_valid[n] <= 1'b0;
                    slot_half[n] <= 1'b0;
                    slot_row[4*n +: 4] <= 4'd0;
                    slot_col[8*n +: 8] <= 8'd0;
                    slot_value[8*n +: 8] <= 8'd0;
                end else if (slot_take[n]) begin
                    slot_valid[n] <= 1'b1;
                    slot_half[n] <= corr_half[n];
                    slot_row[4*n +: 4] <= corr_row[4*n +: 4];
                    slot_col[8*n +: 8] <= corr_col[8*n +: 8];
                    slot_value[8*n +: 8] <= corr_value[8*n +: 8];
                end else if (slot_grant[n]) begin
                    slot_valid[n] <= 1'b0;
                end
            end
        end
    endgenerate

    reg  [7:0]  fix1_valid;
    reg  [7:0]  fix2_valid;
    reg  [7:0]  fix3_valid;
    reg  [7:0]  fix_write_valid;
    reg  [63:0] fix_address;
    reg  [15:0] fix_byte;
    reg  [63:0] fix_value;
    wire [7:0]  fix_busy = fix1_valid | fix2_valid | fix3_valid | fix_write_valid;
    wire [7:0]  fix_write_grant;
    wire [7:0]  lane_read_grant;
    reg  [7:0]  lane_want_banks;
    wire [63:0] lane_read_address;
    wire [15:0] lane_read_byte;
    wire [63:0] lane_read_value;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_fix
            wire [7:0] old_byte = bank_read_data[32*b + 8*fix_byte[2*b +: 2] +: 8];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fix1_valid[b] <= 1'b0;
                    fix2_valid[b] <= 1'b0;
                    fix3_valid[b] <= 1'b0;
                    fix_write_valid[b] <= 1'b0;
                    fix_address[8*b +: 8] <= 8'd0;
                    fix_byte[2*b +: 2] <= 2'd0;
                    fix_value[8*b +: 8] <= 8'd0;
                end else begin
                    fix1_valid[b] <= lane_read_grant[b];
                    fix2_valid[b] <= fix1_valid[b];
                    fix3_valid[b] <= fix2_valid[b];
                    if (lane_want_banks[b]) begin
                        fix_address[8*b +: 8] <= lane_read_address[8*b +: 8];
                        fix_byte[2*b +: 2] <= lane_read_byte[2*b +: 2];
                        fix_value[8*b +: 8] <= lane_read_value[8*b +: 8];
                    end
                    if (fix3_valid[b]) begin
                        fix_write_valid[b] <= 1'b1;
                        fix_value[8*b +: 8] <= old_byte ^ fix_value[8*b +: 8];
                    end else if (fix_write_grant[b]) begin
                        fix_write_valid[b] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Hazards, registered for the next cycle

    // A write-back read waits for corrections of its half still in flight at its bank
    // and for lane slots on its column, so it never reads a byte before its fix. The
    // flag is formed from the engine's next column and counts corrections taken in
    // this cycle, and it lags one cycle behind a finished write, which only delays.
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_engine_hazard
            reg [1:0] pending;
            integer   side;
            integer   lane;

            // side 0 is the column held, side 1 the column offered
            always @(*) begin
                for (side = 0; side < 2; side = side + 1) begin : check
                    reg [7:0] col;
                    reg       half;
                    col = (side == 1) ? wb_req_col : engine_col[8*e +: 8];
                    half = (side == 1) ? wb_req_half : engine_half[e];
                    pending[side] = fix_busy[col[2:0]] && fix_address[8*col[2:0]+7] == half;
                    for (lane = 0; lane < LANES; lane = lane + 1) begin
                        if (slot_valid[lane] && slot_half[lane] == half && slot_col[8*lane +: 8] == col)
                            pending[side] = 1'b1;
                        if (slot_take[lane] && corr_half[lane] == half && corr_col[8*lane +: 8] == col)
                            pending[side] = 1'b1;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    engine_blocked[e] <= 1'b0;
                else
                    engine_blocked[e] <= engine_accept[e] ? pending[1] : pending[0];
            end
        end
    endgenerate

    // A fill word waits while a write-back engine still has reads of that column to
    // issue, counting an engine that takes the column in this cycle.
    generate
        for (w = 0; w < 2; w = w + 1) begin : g_writer_hazard
            wire      first = fill_fire && fill_writer == w && !fill_beat;
            reg [1:0] hit;
            integer   side;

            // side 0 is the column held, side 1 the column offered
            always @(*) begin
                for (side = 0; side < 2; side = side + 1) begin : check
                    reg [7:0] col;
                    reg       half;
                    col = (side == 1) ? fill_col : writer_col[8*w +: 8];
                    half = (side == 1) ? fill_half : writer_half[w];
                    hit[side] = (engine_reading[0] && engine_half[0] == half && engine_col[7:0] == col)
                             || (engine_reading[1] && engine_half[1] == half && engine_col[15:8] == col)
                             || (wb_req_fire && wb_req_half == half && wb_req_col == col);
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    writer_blocked[w] <= 1'b0;
                else
                    writer_blocked[w] <= first ? hit[1] : hit[0];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Bank scheduling: sweep, write-back reads, corrections, fills

    // Every request below comes from registers, and the winner of each bank goes into
    // that bank's port register for the macro to latch at the following edge.
    wire [7:0] sweep_banks = claim_valid ? (8'd1 << claim_col[2:0]) : 8'd0;
    wire [7:0] engine0_banks = engine_request[0] ? (8'd1 << engine_col[2:0]) : 8'd0;
    wire [7:0] engine1_banks = engine_request[1] ? (8'd1 << engine_col[10:8]) : 8'd0;
    wire [7:0] writer0_banks = writer_request[0] ? (8'd1 << writer_col[2:0]) : 8'd0;
    wire [7:0] writer1_banks = writer_request[1] ? (8'd1 << writer_col[10:8]) : 8'd0;
    wire [7:0] taken_engine = sweep_banks | engine0_banks | engine1_banks;

    assign engine_grant[0] = engine_request[0] && !sweep_banks[engine_col[2:0]];
    assign engine_grant[1] = engine_request[1] && !(sweep_banks[engine_col[10:8]] || engine0_banks[engine_col[10:8]]);
    assign fix_write_grant = fix_write_valid & ~taken_engine;

    // Lane reads: the lowest lane wins a bank whose correction pipeline is idle.
    // Each bank is written at a constant position, because the mutant check's reader
    // left variable part-select writes in this block at zero.
    reg [LANES-1:0]   slot_grant_reg;
    reg [63:0]        lane_address_reg;
    reg [15:0]        lane_byte_reg;
    reg [63:0]        lane_value_reg;
    integer           lane;
    integer           bank;

    always @(*) begin
        lane_want_banks = 8'd0;
        slot_grant_reg = {LANES{1'b0}};
        lane_address_reg = 64'd0;
        lane_byte_reg = 16'd0;
        lane_value_reg = 64'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (slot_valid[lane] && slot_col[8*lane +: 3] == bank
                    && !fix_busy[bank] && !lane_want_banks[bank]) begin
                    lane_want_banks[bank] = 1'b1;
                    slot_grant_reg[lane] = !taken_engine[bank];
                    lane_address_reg[8*bank +: 8] = {slot_half[lane], slot_row[4*lane+2 +: 2], slot_col[8*lane+3 +: 5]};
                    lane_byte_reg[2*bank +: 2] = slot_row[4*lane +: 2];
                    lane_value_reg[8*bank +: 8] = slot_value[8*lane +: 8];
                end
            end
        end
    end

    assign lane_read_grant = lane_want_banks & ~taken_engine;
    assign slot_grant = slot_grant_reg;
    assign lane_read_address = lane_address_reg;
    assign lane_read_byte = lane_byte_reg;
    assign lane_read_value = lane_value_reg;

    // Fills keep off every bank with a waiting lane slot, even one whose correction
    // pipeline is still busy. This costs a fill a few cycles behind a correction and
    // keeps both the correction pipeline and the lane grant off the fill grant.
    reg [7:0] slot_banks;
    integer   slot;

    always @(*) begin
        slot_banks = 8'd0;
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            if (slot_valid[slot])
                slot_banks[slot_col[8*slot +: 3]] = 1'b1;
        end
    end

    wire [7:0] taken_fix = taken_engine | fix_write_valid | slot_banks;

    assign writer_grant[0] = writer_request[0] && !taken_fix[writer_col[2:0]];
    assign writer_grant[1] = writer_request[1] && !taken_fix[writer_col[10:8]];

    // Next access of each bank. Writer 0 holds even columns and writer 1 odd ones, so
    // bank b hears only writer b mod 2. Mask and data are don't-care on a read and
    // follow the write sources alone.
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_port
            localparam W = b % 2;

            wire       writer_here = (W == 1) ? writer1_banks[b] : writer0_banks[b];
            wire [2:0] writer_word = writer_next[3*W +: 3];
            wire [7:0] writer_address = {writer_half[W], writer_word[1:0], writer_col[8*W+3 +: 5]};
            reg  [7:0] address;

            always @(*) begin
                if (sweep_banks[b])
                    address = claim_address;
                else if (engine0_banks[b])
                    address = {engine_half[0], engine_next[1:0], engine_col[7:3]};
                else if (engine1_banks[b])
                    address = {engine_half[1], engine_next[4:3], engine_col[15:11]};
                else if (fix_write_valid[b])
                    address = fix_address[8*b +: 8];
                else if (lane_want_banks[b])
                    address = lane_read_address[8*b +: 8];
                else
                    address = writer_address;
            end

            wire writer_wins = writer_here && !taken_fix[b];

            assign bank_enable[b] = taken_engine[b] || fix_write_valid[b] || lane_want_banks[b] || writer_wins;
            assign bank_write[b] = !taken_engine[b] && (fix_write_valid[b] || writer_wins);
            assign bank_mask[4*b +: 4] = fix_write_valid[b] ? (4'b0001 << fix_byte[2*b +: 2]) : 4'b1111;
            assign bank_address[8*b +: 8] = address;
            assign bank_write_data[32*b +: 32] = fix_write_valid[b] ? {4{fix_value[8*b +: 8]}}
                                                                    : writer_data[128*W + 32*writer_word[1:0] +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Banks

    fec_sram_256x32 u_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .byte_mask  (bank_mask[3:0]),
        .address    (bank_address[7:0]),
        .write_data (bank_write_data[31:0]),
        .read_data  (bank_read_data[31:0])
    );

    fec_sram_256x32 u_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .byte_mask  (bank_mask[7:4]),
        .address    (bank_address[15:8]),
        .write_data (bank_write_data[63:32]),
        .read_data  (bank_read_data[63:32])
    );

    fec_sram_256x32 u_bank2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .byte_mask  (bank_mask[11:8]),
        .address    (bank_address[23:16]),
        .write_data (bank_write_data[95:64]),
        .read_data  (bank_read_data[95:64])
    );

    fec_sram_256x32 u_bank3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .byte_mask  (bank_mask[15:12]),
        .address    (bank_address[31:24]),
        .write_data (bank_write_data[127:96]),
        .read_data  (bank_read_data[127:96])
    );

    fec_sram_256x32 u_bank4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .byte_mask  (bank_mask[19:16]),
        .address    (bank_address[39:32]),
        .write_data (bank_write_data[159:128]),
        .read_data  (bank_read_data[159:128])
    );

    fec_sram_256x32 u_bank5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .byte_mask  (bank_mask[23:20]),
        .address    (bank_address[47:40]),
        .write_data (bank_write_data[191:160]),
        .read_data  (bank_read_data[191:160])
    );

    fec_sram_256x32 u_bank6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .byte_mask  (bank_mask[27:24]),
        .address    (bank_address[55:48]),
        .write_data (bank_write_data[223:192]),
        .read_data  (bank_read_data[223:192])
    );

    fec_sram_256x32 u_bank7 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .byte_mask  (bank_mask[31:28]),
        .address    (bank_address[63:56]),
        .write_data (bank_write_data[255:224]),
        .read_data  (bank_read_data[255:224])
    );

endmodule
