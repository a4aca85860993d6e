// Unit testbench of the tile and the syndrome unit
`timescale 1ns/1ps

module tile_tb;

    localparam LANES = 2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = !clk;

    // ------------------------------------------------------------------
    // DUT signals

    reg         sweep_start = 1'b0;
    reg         sweep_half = 1'b0;
    reg  [1:0]  sweep_group = 2'd0;
    wire        sweep_busy;
    wire        sweep_valid;
    wire [7:0]  sweep_col;
    wire [31:0] sweep_word;

    reg         fill_begin = 1'b0;
    reg         fill_begin_half = 1'b0;
    reg         fill_valid = 1'b0;
    wire        fill_ready;
    reg         fill_half = 1'b0;
    reg  [7:0]  fill_col = 8'd0;
    reg         fill_beat = 1'b0;
    reg  [63:0] fill_data = 64'd0;

    reg         wb_req_valid = 1'b0;
    wire        wb_req_ready;
    reg         wb_req_half = 1'b0;
    reg  [7:0]  wb_req_col = 8'd0;
    wire        wb_valid;
    reg         wb_ready = 1'b0;
    wire [63:0] wb_data;

    wire [LANES-1:0]   corr_valid;
    wire [LANES-1:0]   corr_ready;
    wire [LANES-1:0]   corr_half;
    wire [4*LANES-1:0] corr_row;
    wire [8*LANES-1:0] corr_col;
    wire [8*LANES-1:0] corr_value;

    // Each lane drives its own variables, so no two processes write one vector.
    reg       lane_valid [LANES];
    reg       lane_half [LANES];
    reg [3:0] lane_row [LANES];
    reg [7:0] lane_col [LANES];
    reg [7:0] lane_value [LANES];

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        initial lane_valid[n] = 1'b0;
        assign corr_valid[n] = lane_valid[n];
        assign corr_half[n] = lane_half[n];
        assign corr_row[4*n +: 4] = lane_row[n];
        assign corr_col[8*n +: 8] = lane_col[n];
        assign corr_value[8*n +: 8] = lane_value[n];
    end

    reg  [7:0]  cfg_pad = 8'd0;
    wire        group_ready;
    reg         handoff_start = 1'b0;
    reg  [1:0]  handoff_row = 2'd0;
    wire        synd_valid;
    wire [7:0]  synd_data;
    wire        handoff_busy;
    wire        empty;

    fec_tile #(.LANES(LANES)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .sweep_start     (sweep_start),
        .sweep_half      (sweep_half),
        .sweep_group     (sweep_group),
        .sweep_busy      (sweep_busy),
        .sweep_valid     (sweep_valid),
        .sweep_col       (sweep_col),
        .sweep_word      (sweep_word),
        .fill_begin      (fill_begin),
        .fill_begin_half (fill_begin_half),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_half       (fill_half),
        .fill_col        (fill_col),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .wb_req_valid    (wb_req_valid),
        .wb_req_ready    (wb_req_ready),
        .wb_req_half     (wb_req_half),
        .wb_req_col      (wb_req_col),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_data         (wb_data),
        .corr_valid      (corr_valid),
        .corr_ready      (corr_ready),
        .corr_half       (corr_half),
        .corr_row        (corr_row),
        .corr_col        (corr_col),
        .corr_value      (corr_value)
    );

    fec_syndrome u_synd (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_pad       (cfg_pad),
        .sweep_valid   (sweep_valid),
        .sweep_col     (sweep_col),
        .sweep_word    (sweep_word),
        .group_ready   (group_ready),
        .handoff_start (handoff_start),
        .handoff_row   (handoff_row),
        .synd_valid    (synd_valid),
        .synd_data     (synd_data),
        .handoff_busy  (handoff_busy),
        .empty         (empty)
    );

    // ------------------------------------------------------------------
    // Reference: tile contents, filled columns, GF(256)

    logic [7:0] tile_mem [2][16][255];
    bit         filled   [2][255];
    int errors = 0;
    int checked_words = 0;
    int checked_synd = 0;
    int checked_beats = 0;
    int corrections = 0;

    function automatic logic [7:0] xtime(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    endfunction

    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product = 8'd0;
        logic [7:0] term = a;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index])
                product ^= term;
            term = xtime(term);
        end
        return product;
    endfunction

    logic [7:0] alpha_power [64];

    initial begin
        alpha_power[0] = 8'd1;
        for (int i = 1; i < 64; i++)
            alpha_power[i] = xtime(alpha_power[i-1]);
    end

    function automatic logic [7:0] reference_syndrome(input int half, input int row, input int index, input int pad);
        logic [7:0] value = 8'd0;
        logic [7:0] symbol;
        for (int col = 0; col < 255; col++) begin
            symbol = (col >= 191 - pad && col <= 190) ? 8'd0 : tile_mem[half][row][col];
            value = gf_mul(value, alpha_power[index]) ^ symbol;
        end
        return value;
    endfunction

    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------------
    // Drivers: every input changes in the low phase of the clock, and a handshake is
    // sampled 1 ns later, so both simulators see it before the next rising edge.

    task automatic align;
        if (clk)
            @(negedge clk);
    endtask

    task automatic next_cycle;
        @(negedge clk);
        #1;
    endtask

    task automatic send_fill(input bit half, input int col, input bit beat);
        logic [63:0] data;
        for (int i = 0; i < 8; i++)
            data[8*i +: 8] = $urandom;
        align();
        fill_valid <= 1'b1;
        fill_half <= half;
        fill_col <= col[7:0];
        fill_beat <= beat;
        fill_data <= data;
        #1;
        while (!fill_ready)
            next_cycle();
        for (int i = 0; i < 8; i++)
            tile_mem[half][8*beat + i][col] = data[8*i +: 8];
        if (beat)
            filled[half][col] = 1'b1;
        @(negedge clk);
        fill_valid <= 1'b0;
    endtask

    task automatic begin_fill(input bit half);
        align();
        fill_begin <= 1'b1;
        fill_begin_half <= half;
        for (int col = 0; col < 255; col++)
            filled[half][col] = 1'b0;
        @(negedge clk);
        fill_begin <= 1'b0;
    endtask

    task automatic fill_half_all(input bit half, input int bubble_percent);
        for (int col = 0; col < 255; col++) begin
            for (int beat = 0; beat < 2; beat++) begin
                while (($urandom % 100) < bubble_percent)
                    @(posedge clk);
                send_fill(half, col, beat[0]);
            end
        end
    endtask

    task automatic send_corr(input int lane, input bit half, input int row, input int col, input logic [7:0] value);
        align();
        lane_valid[lane] <= 1'b1;
        lane_half[lane] <= half;
        lane_row[lane] <= row[3:0];
        lane_col[lane] <= col[7:0];
        lane_value[lane] <= value;
        #1;
        while (!corr_ready[lane])
            next_cycle();
        tile_mem[half][row][col] ^= value;
        corrections++;
        @(negedge clk);
        lane_valid[lane] <= 1'b0;
    endtask

    // Write-back: the expected beats are taken when the request is accepted.
    logic [63:0] wb_expected [$];
    int          wb_stall_percent = 0;

    task automatic request_wb(input bit half, input int col);
        logic [63:0] beat0;
        logic [63:0] beat1;
        align();
        wb_req_valid <= 1'b1;
        wb_req_half <= half;
        wb_req_col <= col[7:0];
        #1;
        while (!wb_req_ready)
            next_cycle();
        for (int i = 0; i < 8; i++) begin
            beat0[8*i +: 8] = tile_mem[half][i][col];
            beat1[8*i +: 8] = tile_mem[half][8 + i][col];
        end
        wb_expected.push_back(beat0);
        wb_expected.push_back(beat1);
        @(negedge clk);
        wb_req_valid <= 1'b0;
    endtask

    always @(negedge clk) begin
        wb_ready = ($urandom % 100) >= wb_stall_percent;
        if (rst_n && wb_valid && wb_ready) begin
            if (wb_expected.size() == 0) begin
                fail("write-back beat with no request");
            end else begin
                logic [63:0] expected;
                expected = wb_expected.pop_front();
                checked_beats++;
                if (wb_data !== expected)
                    fail($sformatf("write-back beat %h, expected %h", wb_data, expected));
            end
        end
    end

    // ------------------------------------------------------------------
    // Sweep monitor: column order, data, and four edges from address register to syndrome input

    bit sweep_half_now;
    int sweep_group_now;
    int sweep_expected_col = 0;

    always @(negedge clk) begin
        if (rst_n && sweep_valid) begin
            logic [31:0] expected;
            for (int k = 0; k < 4; k++)
                expected[8*k +: 8] = tile_mem[sweep_half_now][4*sweep_group_now + k][sweep_col];
            checked_words++;
            if (!filled[sweep_half_now][sweep_col])
                fail($sformatf("sweep read column %0d before its fill", sweep_col));
            if (sweep_col != sweep_expected_col)
                fail($sformatf("sweep column %0d, expected %0d", sweep_col, sweep_expected_col));
            if (sweep_word !== expected)
                fail($sformatf("sweep column %0d word %h, expected %h", sweep_col, sweep_word, expected));
            sweep_expected_col++;
        end
    end

    logic [3:0] address_history = 4'd0;
    logic [7:0] address_col_history [4];

    always @(negedge clk) begin
        if (rst_n && (u_synd.in_valid !== address_history[3]))
            fail("syndrome input register is not four edges behind the sweep address register");
        if (rst_n && u_synd.in_valid && (address_col_history[3] === 8'd0) !== u_synd.in_first)
            fail("first column marker out of step with the address register");
        address_history = {address_history[2:0], rst_n && dut.address_valid};
        for (int i = 3; i > 0; i--)
            address_col_history[i] = address_col_history[i-1];
        address_col_history[0] = dut.address_col;
    end

    // ------------------------------------------------------------------
    // Sweep and hand-off of one group, checked against the reference

    // With fewer than four rows handed off the group is abandoned, as after an abort,
    // and the next sweep must start from zero all the same.
    task automatic sweep_and_check(input bit half, input int group, input int rows = 4, input bit after_abandon = 1'b0);
        logic [7:0] synd [64];
        int count;
        if (!empty && !after_abandon)
            fail("sweep started while the syndrome unit is not empty");
        sweep_half_now = half;
        sweep_group_now = group;
        sweep_expected_col = 0;
        align();
        sweep_start <= 1'b1;
        sweep_half <= half;
        sweep_group <= group[1:0];
        @(negedge clk);
        sweep_start <= 1'b0;
        // an abandoned group may still show ready for the first few columns
        @(negedge clk);
        while (!(group_ready && sweep_expected_col == 255)) begin
            if (group_ready && sweep_expected_col >= 3)
                fail($sformatf("group ready after %0d columns", sweep_expected_col));
            @(negedge clk);
        end
        for (int row = 0; row < rows; row++) begin
            align();
            handoff_start <= 1'b1;
            handoff_row <= row[1:0];
            @(negedge clk);
            handoff_start <= 1'b0;
            count = 0;
            while (count < 64) begin
                @(negedge clk);
                if (synd_valid) begin
                    synd[count] = synd_data;
                    count++;
                end
            end
            @(negedge clk);
            if (synd_valid)
                fail("syndrome bus valid for more than 64 cycles");
            for (int i = 0; i < 64; i++) begin
                logic [7:0] expected;
                expected = reference_syndrome(half, 4*group + row, i, cfg_pad);
                checked_synd++;
                if (synd[i] !== expected)
                    fail($sformatf("half %0d row %0d S_%0d = %h, expected %h", half, 4*group + row, i, synd[i], expected));
            end
            if (row < 3 && (empty || !group_ready))
                fail("syndrome unit empty before its fourth hand-off");
        end
        @(negedge clk);
        if (rows == 4 && (!empty || group_ready))
            fail("syndrome unit not empty after four hand-offs");
    endtask

    // ------------------------------------------------------------------
    // Corrections of one half, with directed pairs in one word

    task automatic correct_many(input bit half, input int count);
        // two lanes on one word in the same cycle, different bytes
        fork
            begin
                send_corr(0, half, 4, 17, 8'h5a);
            end
            begin
                send_corr(1, half, 5, 17, 8'h3c);
            end
        join
        // one lane, two bytes of one word back to back, and the other lane on a third
        fork
            begin
                send_corr(0, half, 8, 18, 8'h01);
                send_corr(0, half, 11, 18, 8'h80);
            end
            begin
                send_corr(1, half, 9, 18, 8'hc3);
            end
        join
        fork
            begin
                for (int i = 0; i < count; i++)
                    send_corr(0, half, $urandom % 16, $urandom % 255, $urandom % 255 + 1);
            end
            begin
                for (int i = 0; i < count; i++)
                    send_corr(1, half, $urandom % 16, $urandom % 255, $urandom % 255 + 1);
            end
        join
    endtask

    // ------------------------------------------------------------------
    // Write-back of one half with the refill right behind it, as the mover runs them

    task automatic writeback_and_refill(input bit half, input int pad);
        begin_fill(half);
        for (int col = 0; col < 255; col++) begin
            if (col <= 190 - pad) begin
                // a late correction of the column just before its write-back request
                if (col % 16 == 5)
                    send_corr(col % 2, half, $urandom % 16, col, 8'h77);
                request_wb(half, col);
            end
            send_fill(half, col, 1'b0);
            send_fill(half, col, 1'b1);
            repeat ($urandom % 3)
                @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Handshakes in one cycle: a correction on lane 0, a write-back request and the first
    // fill beat of one column. Each is offered only once all of them are ready, and the
    // reference takes them in the order the tile must honour: the correction, then the
    // write-back read, then the fill.

    task automatic together(input bit half, input int col, input bit with_corr, input int row);
        logic [63:0] data;
        logic [63:0] beat0;
        logic [63:0] beat1;
        logic [7:0]  value;
        for (int i = 0; i < 8; i++)
            data[8*i +: 8] = $urandom;
        value = $urandom % 255 + 1;
        align();
        fill_half <= half;
        fill_col <= col[7:0];
        fill_beat <= 1'b0;
        fill_data <= data;
        wb_req_half <= half;
        wb_req_col <= col[7:0];
        lane_half[0] <= half;
        lane_row[0] <= row[3:0];
        lane_col[0] <= col[7:0];
        lane_value[0] <= value;
        #1;
        while (!(fill_ready && wb_req_ready && (corr_ready[0] || !with_corr)))
            next_cycle();
        @(negedge clk);
        fill_valid <= 1'b1;
        wb_req_valid <= 1'b1;
        lane_valid[0] <= with_corr;
        #1;
        if (!(fill_ready && wb_req_ready && (corr_ready[0] || !with_corr)))
            fail("handshakes not ready together");
        if (with_corr) begin
            tile_mem[half][row][col] ^= value;
            corrections++;
        end
        for (int i = 0; i < 8; i++) begin
            beat0[8*i +: 8] = tile_mem[half][i][col];
            beat1[8*i +: 8] = tile_mem[half][8 + i][col];
        end
        wb_expected.push_back(beat0);
        wb_expected.push_back(beat1);
        for (int i = 0; i < 8; i++)
            tile_mem[half][i][col] = data[8*i +: 8];
        @(negedge clk);
        fill_valid <= 1'b0;
        wb_req_valid <= 1'b0;
        lane_valid[0] <= 1'b0;
    endtask

    // Write-back and refill with each request and its column's first fill beat in one
    // cycle. A correction of the column goes in just ahead, so the write-back read waits
    // for it while the fill is ready, or in the same cycle as both. Past the write-back,
    // some fill beats meet a correction in the same bank.
    task automatic writeback_and_refill_together(input bit half);
        begin_fill(half);
        for (int col = 0; col < 255; col++) begin
            if (col < 64) begin
                if (col % 4 == 1)
                    send_corr(0, half, col % 16, col, 8'h3c);
                together(half, col, col % 4 == 2, col % 8);
            end else if (col % 16 == 8) begin
                // two corrections in the bank being filled, a column behind, the second
                // waiting on the first while the fill's second beat comes at varied times
                fork
                    begin
                        send_corr(1, half, col % 16, col - 8, 8'ha5);
                        send_corr(1, half, (col + 1) % 16, col - 8, 8'h5a);
                    end
                    begin
                        send_fill(half, col, 1'b0);
                        repeat ((col / 16) % 8)
                            @(posedge clk);
                    end
                join
            end else begin
                send_fill(half, col, 1'b0);
            end
            send_fill(half, col, 1'b1);
        end
        while (wb_expected.size() != 0)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // Sequence

    initial begin : main
        int pad;
        if (!$value$plusargs("pad=%d", pad))
            pad = 20;
        cfg_pad = pad[7:0];

        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        if (!empty || group_ready || handoff_busy || sweep_busy)
            fail("status after reset");

        // old contents of half 0, then a refill that the sweep chases
        begin_fill(1'b0);
        begin : fill_rate
            int start_cycle;
            start_cycle = cycle;
            fill_half_all(1'b0, 0);
            $display("tile: 255 fill columns at full rate in %0d cycles", cycle - start_cycle);
            if (cycle - start_cycle > 4 * 255)
                fail("fill slower than one column every 4 cycles");
        end
        begin_fill(1'b0);
        fork
            begin
                fill_half_all(1'b0, 60);
            end
            begin
                sweep_and_check(1'b0, 0);
            end
        join
        for (int group = 1; group < 4; group++)
            sweep_and_check(1'b0, group);
        sweep_and_check(1'b0, 3, 1);
        sweep_and_check(1'b0, 2, 4, 1'b1);

        // fill half 1 while half 0 is swept
        begin_fill(1'b1);
        fork
            begin
                fill_half_all(1'b1, 10);
            end
            begin
                sweep_and_check(1'b0, 2);
            end
        join
        for (int group = 0; group < 4; group++)
            sweep_and_check(1'b1, group);

        // corrections of half 0 while half 1 is swept
        fork
            begin
                correct_many(1'b0, 100);
            end
            begin
                sweep_and_check(1'b1, 1);
            end
        join
        sweep_and_check(1'b0, 1);

        // write-back and refill of half 0, with a sweep of half 1 and stalls on the beats
        wb_stall_percent = 30;
        fork
            begin
                writeback_and_refill(1'b0, pad);
            end
            begin
                sweep_and_check(1'b1, 3);
            end
        join
        while (wb_expected.size() != 0)
            @(posedge clk);
        wb_stall_percent = 0;

        // write-back at full rate, straight after corrections in the same columns,
        // the last of them accepted just before the first request
        fork
            begin
                for (int i = 0; i < 11; i++)
                    send_corr(0, 1'b1, $urandom % 16, 63 - 6*i, 8'h11);
            end
            begin
                for (int i = 0; i < 11; i++)
                    send_corr(1, 1'b1, $urandom % 16, 60 - 6*i, 8'h22);
            end
        join
        begin : full_rate
            int start_cycle;
            start_cycle = cycle;
            for (int col = 0; col < 64; col++)
                request_wb(1'b1, col);
            while (wb_expected.size() != 0)
                @(posedge clk);
            $display("tile: 64 write-back columns at full rate in %0d cycles", cycle - start_cycle);
            if (cycle - start_cycle > 4 * 64)
                fail("write-back slower than one column every 4 cycles");
        end

        // the refilled half 0
        for (int group = 0; group < 4; group++)
            sweep_and_check(1'b0, group);

        // write-back, correction and refill of half 1 in one cycle, then its new contents
        writeback_and_refill_together(1'b1);
        for (int group = 0; group < 4; group++)
            sweep_and_check(1'b1, group);

        repeat (10) @(posedge clk);
        $display("tile: %0d sweep words, %0d syndromes, %0d write-back beats, %0d corrections",
                 checked_words, checked_synd, checked_beats, corrections);
        if (errors == 0 && checked_beats > 0 && checked_synd > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin : watchdog
        #(12.5 * 400000);
        $error("watchdog: the bench did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
