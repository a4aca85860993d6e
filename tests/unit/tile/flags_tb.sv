// Unit testbench of the flag store
`timescale 1ns/1ps

module flags_tb;

    localparam LANES = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = !clk;

    reg                   flag_fill_valid = 1'b0;
    wire                  flag_fill_ready;
    reg                   flag_fill_half = 1'b0;
    reg  [7:0]            flag_fill_col = 8'd0;
    reg  [15:0]           flag_fill_bits = 16'd0;
    wire [LANES-1:0]      flag_req;
    wire [10*LANES-1:0]   flag_addr;
    wire [LANES-1:0]      flag_gnt;
    wire [LANES-1:0]      flag_rvalid;
    wire [8*LANES-1:0]    flag_rdata;

    fec_flags #(.LANES(LANES)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .flag_fill_valid (flag_fill_valid),
        .flag_fill_ready (flag_fill_ready),
        .flag_fill_half  (flag_fill_half),
        .flag_fill_col   (flag_fill_col),
        .flag_fill_bits  (flag_fill_bits),
        .flag_req        (flag_req),
        .flag_addr       (flag_addr),
        .flag_gnt        (flag_gnt),
        .flag_rvalid     (flag_rvalid),
        .flag_rdata      (flag_rdata)
    );

    // Each lane drives its own variables, so no two processes write one vector.
    reg       lane_req [LANES];
    reg [9:0] lane_addr [LANES];

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        initial lane_req[n] = 1'b0;
        initial lane_addr[n] = 10'd0;
        assign flag_req[n] = lane_req[n];
        assign flag_addr[10*n +: 10] = lane_addr[n];
    end

    // ------------------------------------------------------------------
    // Reference

    bit flags [2][16][255];
    int errors = 0;
    int checked_reads = 0;
    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $time, message);
    endtask

    function automatic logic [7:0] expected_byte(input bit half, input int row, input int group);
        logic [7:0] value = 8'd0;
        for (int b = 0; b < 8; b++)
            if (8*group + b < 255)
                value[b] = flags[half][row][8*group + b];
        return value;
    endfunction

    // ------------------------------------------------------------------
    // Drivers change inputs in the low phase and sample 1 ns later.

    task automatic align;
        if (clk)
            @(negedge clk);
    endtask

    task automatic next_cycle;
        @(negedge clk);
        #1;
    endtask

    task automatic send_column(input bit half, input int col, input logic [15:0] bits);
        align();
        flag_fill_valid <= 1'b1;
        flag_fill_half <= half;
        flag_fill_col <= col[7:0];
        flag_fill_bits <= bits;
        #1;
        while (!flag_fill_ready)
            next_cycle();
        for (int row = 0; row < 16; row++)
            flags[half][row][col] = bits[row];
        @(negedge clk);
        flag_fill_valid <= 1'b0;
    endtask

    task automatic fill_half(input bit half, input int mode, input int bubble_percent);
        logic [15:0] bits;
        for (int col = 0; col < 255; col++) begin
            while (($urandom % 100) < bubble_percent)
                @(posedge clk);
            bits = (mode == 1) ? 16'hffff : 16'($urandom);
            send_column(half, col, bits);
        end
    endtask

    // Lane reads: the grant is recorded with its cycle, the data is checked two cycles on.
    // Each lane has at most three reads in flight; a small ring holds them.
    int          grant_cycle [LANES][4];
    logic [7:0]  grant_expect [LANES][4];
    int          grant_head [LANES];
    int          grant_count [LANES];

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            grant_head[lane] = 0;
            grant_count[lane] = 0;
        end
    end

    task automatic lane_read(input int lane, input bit half, input int row, input int group);
        align();
        lane_req[lane] <= 1'b1;
        lane_addr[lane] <= {half, row[3:0], group[4:0]};
        #1;
        while (!flag_gnt[lane])
            next_cycle();
        grant_cycle[lane][(grant_head[lane] + grant_count[lane]) % 4] = cycle;
        grant_expect[lane][(grant_head[lane] + grant_count[lane]) % 4] = expected_byte(half, row, group);
        grant_count[lane]++;
        @(negedge clk);
        lane_req[lane] <= 1'b0;
    endtask

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rst_n && flag_rvalid[lane]) begin
                if (grant_count[lane] == 0) begin
                    fail($sformatf("lane %0d read data with no grant", lane));
                end else begin
                    int granted;
                    logic [7:0] expected;
                    granted = grant_cycle[lane][grant_head[lane]];
                    expected = grant_expect[lane][grant_head[lane]];
                    grant_head[lane] = (grant_head[lane] + 1) % 4;
                    grant_count[lane]--;
                    checked_reads++;
                    if (cycle != granted + 2)
                        fail($sformatf("lane %0d data %0d cycles after its grant", lane, cycle - granted));
                    if (flag_rdata[8*lane +: 8] !== expected)
                        fail($sformatf("lane %0d read %h, expected %h", lane, flag_rdata[8*lane +: 8], expected));
                end
            end
        end
    end

    // One lane reads every byte of a half, in a random order of rows and groups
    task automatic read_half(input int lane, input bit half, input int gap_percent);
        int order [512];
        for (int i = 0; i < 512; i++)
            order[i] = i;
        order.shuffle();
        for (int i = 0; i < 512; i++) begin
            while (($urandom % 100) < gap_percent)
                @(posedge clk);
            lane_read(lane, half, order[i] / 32, order[i] % 32);
        end
    endtask

    task automatic wait_drained;
        repeat (40)
            @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Sequence

    initial begin : main
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);

        // all ones first, so a stale bit 7 in the last group would show
        fill_half(1'b0, 1, 0);
        fill_half(1'b1, 0, 20);
        wait_drained();

        // refill half 0 while three lanes read half 1
        fork
            begin
                fill_half(1'b0, 0, 0);
            end
            begin
                read_half(0, 1'b1, 50);
            end
            begin
                read_half(1, 1'b1, 30);
            end
            begin
                read_half(2, 1'b1, 70);
            end
        join
        wait_drained();

        // the refilled half, all lanes at once, then each lane alone
        fork
            begin
                read_half(0, 1'b0, 0);
            end
            begin
                read_half(1, 1'b0, 0);
            end
            begin
                read_half(2, 1'b0, 0);
            end
        join
        for (int group = 0; group < 32; group++)
            lane_read(2, 1'b0, 15, group);
        repeat (4) @(negedge clk);

        for (int lane = 0; lane < LANES; lane++)
            if (grant_count[lane] != 0)
                fail($sformatf("lane %0d has reads without data", lane));
        $display("flags: %0d lane reads checked", checked_reads);
        if (errors == 0 && checked_reads == 6 * 512 + 32)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin : watchdog
        #(12.5 * 200000);
        $error("watchdog: the bench did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
