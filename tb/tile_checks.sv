// Tile checks bound into the RTL: sweep read latency and write-back read service
`timescale 1ns/1ps

package tile_check;

    typedef struct {
        longint      edge_index;
        logic [7:0]  col;
        logic [31:0] word;
        bit          known;
    } sweep_read_t;

    // sweep reads between the bank port register and the syndrome input register
    sweep_read_t in_flight [$];

    longint sweep_words = 0;
    longint sweep_unknown = 0;
    longint writeback_reads = 0;
    int     failures = 0;

    // Each failure is an $error, which fails the run in either simulator. Past
    // twenty only the count goes on.
    function automatic void fail(input string message, input longint edge_index);
        failures++;
        if (failures <= 20) $error("tile check: %s (core edge %0d)", message, edge_index);
    endfunction

endpackage


// Edge 0 of a sweep read is the bank port register holding the sweep's address. The
// shadow copy of every bank follows the port registers, so each read carries the word
// that the macro must return.
module tile_sweep_monitor (
    input logic         clk,
    input logic         rst_n,
    input logic         sweep_start,
    input logic         sweep_half,
    input logic [1:0]   sweep_group,
    input logic         address_valid,
    input logic [7:0]   address_col,
    input logic [7:0]   port_select_n,
    input logic [7:0]   port_write_n,
    input logic [31:0]  port_mask,
    input logic [63:0]  port_address,
    input logic [255:0] port_data
);
    import tile_check::*;

    logic [31:0] shadow  [0:7][0:255];
    logic [3:0]  written [0:7][0:255];
    longint      edges = 0;
    logic        half = 1'b0;
    logic [1:0]  group = 2'd0;
    int          next_col = 0;

    initial begin
        for (int b = 0; b < 8; b++)
            for (int a = 0; a < 256; a++) written[b][a] = 4'h0;
    end

    // The run's wrapper looks for this line, so a run without the checks fails there.
    final begin
        $display("tile checks: %0d sweep words checked from bank address to syndrome input (%0d of unwritten content), %0d write-back reads checked for their cycle",
                 sweep_words, sweep_unknown, writeback_reads);
        if (failures > 20) $error("tile check: %0d failures in all", failures);
    end

    // Registers are sampled before this edge's updates, so they hold what the
    // previous edge loaded. Inputs hold what this edge loads.
    always @(posedge clk) begin
        longint      loaded;
        logic [7:0]  address;
        logic [7:0]  expected_address;
        sweep_read_t entry;
        int          b;

        loaded = edges - 1;
        edges++;

        // bank writes into the shadow copy
        for (int k = 0; k < 8; k++) begin
            address = port_address[8*k +: 8];
            if (!port_select_n[k] && !port_write_n[k]) begin
                for (int m = 0; m < 4; m++) begin
                    if (port_mask[4*k + m]) begin
                        shadow[k][address][8*m +: 8] = port_data[32*k + 8*m +: 8];
                        written[k][address][m] = 1'b1;
                    end
                end
            end
        end

        if (rst_n) begin
            // edge 0 of a sweep read
            if (address_valid) begin
                b = int'(address_col[2:0]);
                expected_address = {half, group, address_col[7:3]};
                if (int'(address_col) != next_col)
                    fail($sformatf("sweep address of column %0d where column %0d was due", address_col, next_col), loaded);
                if (port_select_n[b] || !port_write_n[b] || port_address[8*b +: 8] != expected_address)
                    fail($sformatf("bank %0d port register does not hold the sweep read of column %0d at %02x",
                                   b, address_col, expected_address), loaded);
                entry.edge_index = loaded;
                entry.col = address_col;
                entry.word = shadow[b][expected_address];
                entry.known = written[b][expected_address] == 4'hF;
                in_flight.push_back(entry);
                next_col = int'(address_col) + 1;
            end

            if (sweep_start) begin
                half = sweep_half;
                group = sweep_group;
                next_col = 0;
            end
        end
    end

endmodule


// Edge 3 is the tile's sweep mux register, seen at the syndrome unit's sweep inputs, and
// edge 4 the syndrome input register, which takes the word read at edge 0 (zero in
// padding columns).
module syndrome_input_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic [7:0]  cfg_pad,
    input logic        sweep_valid,
    input logic [7:0]  sweep_col,
    input logic        in_valid,
    input logic        in_first,
    input logic        in_last,
    input logic [31:0] in_word
);
    import tile_check::*;

    longint      edges = 0;
    bit          word_due = 1'b0;
    sweep_read_t due;

    always @(posedge clk) begin
        longint      loaded;
        sweep_read_t entry;
        logic [31:0] expected;
        bit          padding;

        loaded = edges - 1;
        edges++;

        if (!rst_n) begin
            in_flight.delete();
            word_due = 1'b0;
        end else begin
            // edge 4
            if (word_due) begin
                padding = int'(due.col) >= 191 - int'(cfg_pad) && due.col <= 8'd190;
                expected = padding ? 32'h0 : due.word;
                if (!in_valid) begin
                    fail($sformatf("column %0d of the sweep not in the syndrome input register 4 edges after its bank address",
                                   due.col), loaded);
                end else begin
                    sweep_words++;
                    if (!due.known) sweep_unknown++;
                    if (due.known && in_word !== expected)
                        fail($sformatf("column %0d at the syndrome input: %08x, %08x read from the bank",
                                       due.col, in_word, expected), loaded);
                    if (in_first !== (due.col == 8'd0) || in_last !== (due.col == 8'd254))
                        fail($sformatf("column %0d at the syndrome input with first %0d and last %0d",
                                       due.col, in_first, in_last), loaded);
                end
            end else if (in_valid) begin
                fail("word in the syndrome input register with no sweep address 4 edges earlier", loaded);
            end
            word_due = 1'b0;

            // edge 3
            while (in_flight.size() > 0 && in_flight[0].edge_index + 3 < loaded) begin
                entry = in_flight.pop_front();
                fail($sformatf("column %0d of the sweep not in the sweep mux register 3 edges after its bank address",
                               entry.col), loaded);
            end
            if (in_flight.size() > 0 && in_flight[0].edge_index + 3 == loaded) begin
                entry = in_flight.pop_front();
                if (!sweep_valid || sweep_col != entry.col) begin
                    fail($sformatf("column %0d of the sweep not in the sweep mux register 3 edges after its bank address",
                                   entry.col), loaded);
                end else begin
                    due = entry;
                    word_due = 1'b1;
                end
            end else if (sweep_valid) begin
                fail($sformatf("column %0d in the sweep mux register with no bank address 3 edges earlier", sweep_col), loaded);
            end
        end
    end

endmodule


// Write-back reads come right after the sweep in each bank's priority. An engine with
// a word to read and a free word slot must therefore reach its bank's port register
// in the next cycle, unless the sweep or engine 0 holds the bank, or a correction of
// its half is in flight at the bank or waiting on its column. The tile registers that
// hazard, so a wait follows the hazard seen one cycle earlier.
module tile_writeback_monitor #(
    parameter LANES = 1
) (
    input logic               clk,
    input logic               rst_n,
    input logic [1:0]         engine_busy,
    input logic [1:0]         engine_half,
    input logic [15:0]        engine_col,
    input logic [5:0]         engine_next,
    input logic [7:0]         engine_taken,
    input logic [1:0]         engine_accept,
    input logic [1:0]         engine_request,
    input logic               wb_req_half,
    input logic [7:0]         wb_req_col,
    input logic               claim_valid,
    input logic [7:0]         claim_col,
    input logic [LANES-1:0]   corr_valid,
    input logic [LANES-1:0]   corr_ready,
    input logic [LANES-1:0]   corr_half,
    input logic [8*LANES-1:0] corr_col,
    input logic [LANES-1:0]   slot_valid,
    input logic [LANES-1:0]   slot_half,
    input logic [8*LANES-1:0] slot_col,
    input logic [7:0]         fix_busy,
    input logic [63:0]        fix_address,
    input logic [7:0]         port_select_n,
    input logic [7:0]         port_write_n,
    input logic [63:0]        port_address
);
    import tile_check::*;

    longint     edges = 0;
    bit [1:0]   hazard_seen = 2'b00;
    bit [1:0]   read_due = 2'b00;
    logic [2:0] due_bank [0:1];
    logic [7:0] due_address [0:1];
    logic [7:0] due_col [0:1];

    function automatic bit hazard(input logic half, input logic [7:0] col);
        bit found;

        found = fix_busy[col[2:0]] && fix_address[8*col[2:0] + 7] == half;
        for (int n = 0; n < LANES; n++) begin
            if (slot_valid[n] && slot_half[n] == half && slot_col[8*n +: 8] == col) found = 1'b1;
            if (corr_valid[n] && corr_ready[n] && corr_half[n] == half && corr_col[8*n +: 8] == col) found = 1'b1;
        end
        return found;
    endfunction

    always @(posedge clk) begin
        longint     cycle;
        logic [7:0] col;
        logic [2:0] next;
        logic [2:0] bank;
        bit         ready;
        bit         held;

        cycle = edges;
        edges++;

        if (!rst_n) begin
            hazard_seen = 2'b00;
            read_due = 2'b00;
        end else begin
            for (int e = 0; e < 2; e++) begin
                // the read due last cycle is in its bank's port register now
                if (read_due[e]) begin
                    writeback_reads++;
                    if (port_select_n[due_bank[e]] || !port_write_n[due_bank[e]]
                        || port_address[8*due_bank[e] +: 8] != due_address[e])
                        fail($sformatf("write-back engine %0d waited with no sweep, engine or correction on bank %0d (column %0d)",
                                       e, due_bank[e], due_col[e]), cycle - 1);
                end

                col = engine_col[8*e +: 8];
                next = engine_next[3*e +: 3];
                bank = col[2:0];
                ready = engine_busy[e] && !next[2] && !engine_taken[4*e + next[1:0]];
                held = (claim_valid && claim_col[2:0] == bank)
                    || (e == 1 && engine_request[0] && engine_col[2:0] == bank);
                read_due[e] = ready && !held && !hazard_seen[e];
                due_bank[e] = bank;
                due_address[e] = {engine_half[e], next[1:0], col[7:3]};
                due_col[e] = col;

                hazard_seen[e] = engine_accept[e] ? hazard(wb_req_half, wb_req_col) : hazard(engine_half[e], col);
            end
        end
    end

endmodule


bind fec_tile tile_sweep_monitor u_sweep_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_start   (sweep_start),
    .sweep_half    (sweep_half),
    .sweep_group   (sweep_group),
    .address_valid (address_valid),
    .address_col   (address_col),
    .port_select_n ({u_bank7.port_select_n, u_bank6.port_select_n, u_bank5.port_select_n, u_bank4.port_select_n,
                     u_bank3.port_select_n, u_bank2.port_select_n, u_bank1.port_select_n, u_bank0.port_select_n}),
    .port_write_n  ({u_bank7.port_write_n, u_bank6.port_write_n, u_bank5.port_write_n, u_bank4.port_write_n,
                     u_bank3.port_write_n, u_bank2.port_write_n, u_bank1.port_write_n, u_bank0.port_write_n}),
    .port_mask     ({u_bank7.port_mask, u_bank6.port_mask, u_bank5.port_mask, u_bank4.port_mask,
                     u_bank3.port_mask, u_bank2.port_mask, u_bank1.port_mask, u_bank0.port_mask}),
    .port_address  ({u_bank7.port_address, u_bank6.port_address, u_bank5.port_address, u_bank4.port_address,
                     u_bank3.port_address, u_bank2.port_address, u_bank1.port_address, u_bank0.port_address}),
    .port_data     ({u_bank7.port_data, u_bank6.port_data, u_bank5.port_data, u_bank4.port_data,
                     u_bank3.port_data, u_bank2.port_data, u_bank1.port_data, u_bank0.port_data})
);

bind fec_syndrome syndrome_input_monitor u_input_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_pad     (cfg_pad),
    .sweep_valid (sweep_valid),
    .sweep_col   (sweep_col),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_word     (in_word)
);

bind fec_tile tile_writeback_monitor #(.LANES(LANES)) u_writeback_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_busy    (engine_busy),
    .engine_half    (engine_half),
    .engine_col     (engine_col),
    .engine_next    (engine_next),
    .engine_taken   (engine_taken),
    .engine_accept  (engine_accept),
    .engine_request (engine_request),
    .wb_req_half    (wb_req_half),
    .wb_req_col     (wb_req_col),
    .claim_valid    (claim_valid),
    .claim_col      (claim_col),
    .corr_valid     (corr_valid),
    .corr_ready     (corr_ready),
    .corr_half      (corr_half),
    .corr_col       (corr_col),
    .slot_valid     (slot_valid),
    .slot_half      (slot_half),
    .slot_col       (slot_col),
    .fix_busy       (fix_busy),
    .fix_address    (fix_address),
    .port_select_n  ({u_bank7.port_select_n, u_bank6.port_select_n, u_bank5.port_select_n, u_bank4.port_select_n,
                      u_bank3.port_select_n, u_bank2.port_select_n, u_bank1.port_select_n, u_bank0.port_select_n}),
    .port_write_n   ({u_bank7.port_write_n, u_bank6.port_write_n, u_bank5.port_write_n, u_bank4.port_write_n,
                      u_bank3.port_write_n, u_bank2.port_write_n, u_bank1.port_write_n, u_bank0.port_write_n}),
    .port_address   ({u_bank7.port_address, u_bank6.port_address, u_bank5.port_address, u_bank4.port_address,
                      u_bank3.port_address, u_bank2.port_address, u_bank1.port_address, u_bank0.port_address})
);
