// Unit testbench of one decoder lane against vectors from gen_vectors.py

module tb_lane;

    localparam int RECORD = 256;
    localparam int MAX_ROWS = 400;
    localparam int SYND = 5;
    localparam int FLAGS = 69;
    localparam int CORR = 101;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic [7:0] vec [0:(MAX_ROWS + 1) * RECORD - 1];
    logic [7:0] flag_mem [0:1023];
    string      vec_file;
    int         rows;

    // lane ports
    logic [7:0] cfg_pad = 8'd0;
    logic [5:0] cfg_punc = 6'd0;
    logic       synd_load = 1'b0;
    logic [7:0] synd_data = 8'd0;
    logic       synd_free;
    logic       row_start = 1'b0;
    logic       row_half = 1'b0;
    logic [3:0] row_index = 4'd0;
    logic       flag_req;
    logic [9:0] flag_addr;
    logic       flag_gnt;
    logic       flag_rvalid;
    logic [7:0] flag_rdata;
    logic       corr_valid;
    logic       corr_ready = 1'b0;
    logic       corr_half;
    logic [3:0] corr_row;
    logic [7:0] corr_col;
    logic [7:0] corr_value;
    logic       done_valid;
    logic       done_failed;
    logic       done_corrected;

    fec_lane dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cfg_pad        (cfg_pad),
        .cfg_punc       (cfg_punc),
        .synd_load      (synd_load),
        .synd_data      (synd_data),
        .synd_free      (synd_free),
        .row_start      (row_start),
        .row_half       (row_half),
        .row_index      (row_index),
        .flag_req       (flag_req),
        .flag_addr      (flag_addr),
        .flag_gnt       (flag_gnt),
        .flag_rvalid    (flag_rvalid),
        .flag_rdata     (flag_rdata),
        .corr_valid     (corr_valid),
        .corr_ready     (corr_ready),
        .corr_half      (corr_half),
        .corr_row       (corr_row),
        .corr_col       (corr_col),
        .corr_value     (corr_value),
        .done_valid     (done_valid),
        .done_failed    (done_failed),
        .done_corrected (done_corrected)
    );

    function automatic int field(int row, int offset);
        return int'(vec[(row + 1) * RECORD + offset]);
    endfunction

    int cycle = 0;
    int errors = 0;
    int passed_rows = 0;
    int failed_rows = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // flag store: grants when a random bit allows, data two cycles later

    int         grant_percent = 75;
    logic       grant_allow = 1'b0;
    logic       read1 = 1'b0;
    logic       read2 = 1'b0;
    logic [9:0] addr1;
    logic [9:0] addr2;

    assign flag_gnt = flag_req && grant_allow;
    assign flag_rvalid = read2;
    assign flag_rdata = read2 ? flag_mem[addr2] : 8'hxx;

    always @(posedge clk) begin
        grant_allow <= ($urandom % 100) < grant_percent;
        read1 <= flag_req && flag_gnt;
        addr1 <= flag_addr;
        read2 <= read1;
        addr2 <= addr1;
    end

    // ------------------------------------------------------------------
    // syndrome loading and row starts

    int loaded = 0;
    int load_byte = 0;
    int started = 0;
    int finished = 0;
    int last_start = -1000;
    int start_cycle [0:MAX_ROWS - 1];
    int extra_wait = 0;
    logic loading = 1'b0;

    always @(posedge clk) begin
        row_start <= 1'b0;
        synd_load <= 1'b0;
        if (rst_n) begin
            // load the next row once the buffer is free
            if (!loading && synd_free && !row_start && (loaded < rows) && (loaded == started)) begin
                loading <= 1'b1;
                load_byte <= 0;
                for (int g = 0; g < 32; g++) begin
                    flag_mem[{loaded[4], loaded[3:0], g[4:0]}] = vec[(loaded + 1) * RECORD + FLAGS + g];
                end
            end
            if (loading) begin
                synd_load <= 1'b1;
                synd_data <= vec[(loaded + 1) * RECORD + SYND + load_byte];
                load_byte <= load_byte + 1;
                if (load_byte == 63) begin
                    loading <= 1'b0;
                    loaded <= loaded + 1;
                end
            end

            // start it 512 cycles after the previous start, sometimes later
            if ((started < loaded) && !loading && !synd_load && (cycle - last_start >= 512 + extra_wait)) begin
                if ((field(started, 0) != cfg_pad) || (field(started, 1) != cfg_punc)) begin
                    // the frame configuration changes only with no row in the lane
                    if (finished == started) begin
                        cfg_pad <= 8'(field(started, 0));
                        cfg_punc <= 6'(field(started, 1));
                    end
                end else begin
                    row_start <= 1'b1;
                    row_half <= started[4];
                    row_index <= started[3:0];
                    start_cycle[started] = cycle;
                    last_start <= cycle;
                    started <= started + 1;
                    extra_wait <= (($urandom % 4) == 0) ? int'($urandom % 24) : 0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // corrections and outcomes, checked against the oldest unfinished row

    logic [63:0] seen;
    int          taken = 0;

    always @(posedge clk) begin
        corr_ready <= $urandom % 2;
    end

    initial begin
        seen = 64'd0;
    end

    always @(posedge clk) begin
        if (rst_n && corr_valid && corr_ready) begin
            automatic int hit = -1;
            if ((corr_half != finished[4]) || (corr_row != finished[3:0])) begin
                $error("row %0d: correction for half %0d row %0d", finished, corr_half, corr_row);
                errors++;
            end
            for (int n = 0; n < field(finished, 4); n++) begin
                if ((field(finished, CORR + 2 * n) == corr_col) && (field(finished, CORR + 2 * n + 1) == corr_value)) begin
                    hit = n;
                end
            end
            if (hit < 0) begin
                $error("row %0d: unexpected correction column %0d value %02x", finished, corr_col, corr_value);
                errors++;
            end else if (seen[hit]) begin
                $error("row %0d: correction column %0d issued twice", finished, corr_col);
                errors++;
            end else begin
                seen[hit] = 1'b1;
                taken++;
            end
        end

        if (rst_n && done_valid) begin
            automatic bit ok = 1'b1;
            if (finished >= started) begin
                $error("done with no row started");
                ok = 1'b0;
            end else begin
                if (int'(done_failed) != field(finished, 2)) begin
                    $error("row %0d: failed = %0d, expected %0d", finished, done_failed, field(finished, 2));
                    ok = 1'b0;
                end
                if (int'(done_corrected) != field(finished, 3)) begin
                    $error("row %0d: corrected = %0d, expected %0d", finished, done_corrected, field(finished, 3));
                    ok = 1'b0;
                end
                if (taken != field(finished, 4)) begin
                    $error("row %0d: %0d corrections, expected %0d", finished, taken, field(finished, 4));
                    ok = 1'b0;
                end
                if (cycle - start_cycle[finished] > 1024) begin
                    $error("row %0d: done %0d cycles after row_start", finished, cycle - start_cycle[finished]);
                    ok = 1'b0;
                end
            end
            if (ok) begin
                passed_rows++;
            end else begin
                failed_rows++;
            end
            finished <= finished + 1;
            taken = 0;
            seen = 64'd0;
        end
    end

    // ------------------------------------------------------------------
    // stage 1 length and outcome latency, worst over the run

    int stage1_start = 0;
    int stage1_worst = 0;
    int done_worst = 0;
    logic stage1_was_busy = 1'b0;

    always @(posedge clk) begin
        stage1_was_busy <= dut.u_bm.busy;
        if (row_start) begin
            stage1_start <= cycle;
        end
        if (stage1_was_busy && !dut.u_bm.busy && (cycle - stage1_start > stage1_worst)) begin
            stage1_worst <= cycle - stage1_start;
        end
        if (rst_n && done_valid && (finished < started) && (cycle - start_cycle[finished] > done_worst)) begin
            done_worst <= cycle - start_cycle[finished];
        end
    end

    // ------------------------------------------------------------------
    // run

    initial begin
        if (!$value$plusargs("vectors=%s", vec_file)) begin
            vec_file = "vectors.hex";
        end
        if (!$value$plusargs("grant_percent=%d", grant_percent)) begin
            grant_percent = 75;
        end
        $readmemh(vec_file, vec);
        rows = int'(vec[0]) + 256 * int'(vec[1]);
        if ((rows == 0) || (rows > MAX_ROWS)) begin
            $fatal(1, "no usable vectors in %s", vec_file);
        end
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (finished == rows);
        repeat (8) @(posedge clk);
        $display("lane: %0d rows, %0d errors, stage 1 at most %0d cycles, done at most %0d cycles after row_start",
                 rows, errors, stage1_worst, done_worst);
        $display("%0d passed, %0d failed", passed_rows, failed_rows + (errors != 0 && failed_rows == 0 ? 1 : 0));
        if ((errors != 0) || (failed_rows != 0)) begin
            $fatal(1, "lane test failed");
        end
        $finish;
    end

    initial begin
        #(64'd2000 * 1200 * 10);
        $fatal(1, "timeout: %0d of %0d rows done", finished, rows);
    end

endmodule
