// Unit bench of the stripe mover, with a frame memory and tile models
`timescale 1ns/1ps
module mover_tb;

    reg clk = 1'b0;
    reg rst_port_n = 1'b0;
    wire rst_n;
    always #6.25 clk = ~clk;

    fec_reset_sync u_rst (
        .clk       (clk),
        .rst_in_n  (rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    // descriptor and job
    reg  [31:0] frame_base = 32'h1000_0000;
    reg  [31:0] bitmap_base = 32'h2000_0000;
    reg  [1:0]  rows_code = 2'd1;
    reg  [7:0]  pad = 8'd0;
    reg         job_start = 1'b0;
    reg         job_wb = 1'b0;
    reg  [5:0]  job_wb_stripe = 6'd0;
    reg         job_fill = 1'b0;
    reg  [5:0]  job_fill_stripe = 6'd0;
    reg         abort = 1'b0;
    wire        job_busy;
    wire        stripe_error;
    wire [5:0]  stripe_error_stripe;
    wire        err_first;
    wire [31:0] err_addr;

    // AXI
    wire [31:0] araddr;
    wire [7:0]  arlen;
    wire [2:0]  arsize;
    wire [1:0]  arburst;
    wire        arvalid;
    reg         arready = 1'b0;
    reg  [63:0] rdata = 64'd0;
    reg  [1:0]  rresp = 2'd0;
    reg         rlast = 1'b0;
    reg         rvalid = 1'b0;
    wire        rready;
    wire [31:0] awaddr;
    wire [7:0]  awlen;
    wire [2:0]  awsize;
    wire [1:0]  awburst;
    wire        awvalid;
    reg         awready = 1'b0;
    wire [63:0] wdata;
    wire [7:0]  wstrb;
    wire        wlast;
    wire        wvalid;
    reg         wready = 1'b0;
    reg  [1:0]  bresp = 2'd0;
    reg         bvalid = 1'b0;
    wire        bready;

    // tile and flag store
    wire        fill_valid;
    reg         fill_ready = 1'b1;
    wire        fill_half;
    wire [7:0]  fill_col;
    wire        fill_beat;
    wire [63:0] fill_data;
    wire        wb_req_valid;
    reg         wb_req_ready = 1'b1;
    wire        wb_req_half;
    wire [7:0]  wb_req_col;
    reg         wb_valid = 1'b0;
    wire        wb_ready;
    reg  [63:0] wb_data = 64'd0;
    wire        flag_fill_valid;
    reg         flag_fill_ready = 1'b1;
    wire        flag_fill_half;
    wire [7:0]  flag_fill_col;
    wire [15:0] flag_fill_bits;

    fec_mover dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cfg_frame_base      (frame_base),
        .cfg_bitmap_base     (bitmap_base),
        .cfg_rows_code       (rows_code),
        .cfg_pad             (pad),
        .job_start           (job_start),
        .job_wb              (job_wb),
        .job_wb_stripe       (job_wb_stripe),
        .job_fill            (job_fill),
        .job_fill_stripe     (job_fill_stripe),
        .job_busy            (job_busy),
        .abort               (abort),
        .stripe_error        (stripe_error),
        .stripe_error_stripe (stripe_error_stripe),
        .err_first           (err_first),
        .err_addr            (err_addr),
        .m_axi_araddr        (araddr),
        .m_axi_arlen         (arlen),
        .m_axi_arsize        (arsize),
        .m_axi_arburst       (arburst),
        .m_axi_arvalid       (arvalid),
        .m_axi_arready       (arready),
        .m_axi_rdata         (rdata),
        .m_axi_rresp         (rresp),
        .m_axi_rlast         (rlast),
        .m_axi_rvalid        (rvalid),
        .m_axi_rready        (rready),
        .m_axi_awaddr        (awaddr),
        .m_axi_awlen         (awlen),
        .m_axi_awsize        (awsize),
        .m_axi_awburst       (awburst),
        .m_axi_awvalid       (awvalid),
        .m_axi_awready       (awready),
        .m_axi_wdata         (wdata),
        .m_axi_wstrb         (wstrb),
        .m_axi_wlast         (wlast),
        .m_axi_wvalid        (wvalid),
        .m_axi_wready        (wready),
        .m_axi_bresp         (bresp),
        .m_axi_bvalid        (bvalid),
        .m_axi_bready        (bready),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_half           (fill_half),
        .fill_col            (fill_col),
        .fill_beat           (fill_beat),
        .fill_data           (fill_data),
        .wb_req_valid        (wb_req_valid),
        .wb_req_ready        (wb_req_ready),
        .wb_req_half         (wb_req_half),
        .wb_req_col          (wb_req_col),
        .wb_valid            (wb_valid),
        .wb_ready            (wb_ready),
        .wb_data             (wb_data),
        .flag_fill_valid     (flag_fill_valid),
        .flag_fill_ready     (flag_fill_ready),
        .flag_fill_half      (flag_fill_half),
        .flag_fill_col       (flag_fill_col),
        .flag_fill_bits      (flag_fill_bits)
    );

    // ------------------------------------------------------------------
    // bookkeeping

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check(input [255:0] what, input [63:0] got, input [63:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("FAIL %0s at cycle %0d: got %h, expected %h", what, cycle, got, want);
            end
        end
    endtask

    // memory contents: a byte and a flag pair are functions of the address
    function [7:0] mem_byte(input [31:0] address);
        mem_byte = address[7:0] ^ address[15:8] ^ {address[18:16], 5'd0} ^ 8'h3c;
    endfunction

    function [63:0] mem_beat(input [31:0] address);
        integer i;
        for (i = 0; i < 8; i = i + 1)
            mem_beat[8*i +: 8] = mem_byte(address + i);
    endfunction

    // the tile's write-back data for a column beat
    function [63:0] tile_beat(input half, input [7:0] col, input beat);
        tile_beat = {8'ha5, 7'd0, half, 7'd0, beat, col, 32'hc0de_0000 | {16'd0, col, 7'd0, beat}};
    endfunction

    // ------------------------------------------------------------------
    // test settings

    integer read_latency = 64;
    integer write_latency = 8;
    integer tile_latency = 3;
    reg     pressure = 1'b0;
    reg     tile_stop = 1'b0;
    reg [31:0] err_read_address = 32'hffff_ffff;
    reg [31:0] err_write_address = 32'hffff_ffff;

    // job under test, for the expected sequences
    reg [5:0] cur_wb_stripe;
    reg [5:0] cur_fill_stripe;
    reg       cur_wb;
    reg       cur_fill;
    integer   rows;
    integer   last_wb_col;

    // ------------------------------------------------------------------
    // read side of the frame memory

    reg [31:0] ar_addr_q [$];
    reg [7:0]  ar_len_q [$];
    reg [2:0]  ar_size_q [$];
    integer    ar_time_q [$];
    integer    r_beat = 0;
    integer    rd_outstanding = 0;
    integer    rd_outstanding_max = 0;
    integer    ar_count = 0;
    integer    ar_expect_col = 0;
    reg        ar_expect_flag = 1'b0;
    integer    ar_after_abort = 0;
    reg [31:0] example_data = 32'd0;
    reg [31:0] example_flag = 32'd0;
    reg        abort_seen = 1'b0;
    reg        arvalid_prev = 1'b0;
    reg        awvalid_prev = 1'b0;

    always @(posedge clk) begin
        arvalid_prev <= arvalid;
        awvalid_prev <= awvalid;
        if (abort_seen & arvalid & ~arvalid_prev)
            ar_after_abort = ar_after_abort + 1;
        if (abort_seen & awvalid & ~awvalid_prev)
            ar_after_abort = ar_after_abort + 1;
    end

    always @(posedge clk) begin
        if (arvalid & arready) begin
            ar_addr_q.push_back(araddr);
            ar_len_q.push_back(arlen);
            ar_size_q.push_back(arsize);
            ar_time_q.push_back(cycle + read_latency);
            ar_count = ar_count + 1;
            rd_outstanding = rd_outstanding + 1;
            if (rd_outstanding > rd_outstanding_max)
                rd_outstanding_max = rd_outstanding;
            check("arburst", arburst, 2'b01);
            if (!ar_expect_flag) begin
                check("data araddr", araddr, frame_base + ar_expect_col * rows + 16 * cur_fill_stripe);
                check("data arlen", arlen, 1);
                check("data arsize", arsize, 3);
            end else begin
                check("flag araddr", araddr, bitmap_base + ar_expect_col * rows / 8 + 2 * cur_fill_stripe);
                check("flag arlen", arlen, 0);
                check("flag arsize", arsize, 1);
                ar_expect_col = ar_expect_col + 1;
            end
            ar_expect_flag = ~ar_expect_flag;
            if (rows == 512 && cur_fill_stripe == 6'd3 && frame_base == 32'h1000_0000 && ar_expect_col == 5)
                example_data = araddr;
            if (rows == 512 && cur_fill_stripe == 6'd3 && bitmap_base == 32'h2000_0000 && ar_expect_col == 6 && !ar_expect_flag)
                example_flag = araddr;
        end

        if (rvalid & rready) begin
            if (rlast) begin
                rd_outstanding = rd_outstanding - 1;
                void'(ar_addr_q.pop_front());
                void'(ar_len_q.pop_front());
                void'(ar_size_q.pop_front());
                void'(ar_time_q.pop_front());
                r_beat = 0;
            end else begin
                r_beat = r_beat + 1;
            end
        end

        arready <= pressure ? ($urandom % 3 != 0) : 1'b1;

        if (ar_addr_q.size() != 0 && ar_time_q[0] <= cycle && (!pressure || $urandom % 4 != 0)) begin
            rvalid <= 1'b1;
            rlast <= (r_beat == ar_len_q[0]);
            rresp <= (ar_addr_q[0] == err_read_address) ? 2'b10 : 2'b00;
            if (ar_size_q[0] == 3'd3) begin
                rdata <= mem_beat(ar_addr_q[0] + 8 * r_beat);
            end else begin
                rdata <= 64'hdead_beef_dead_beef;
                rdata[8 * ar_addr_q[0][2:0] +: 16] <= {mem_byte(ar_addr_q[0] + 1), mem_byte(ar_addr_q[0])};
            end
        end else begin
            rvalid <= 1'b0;
            rlast <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // write side of the frame memory

    reg [31:0] aw_addr_q [$];
    integer    b_time_q [$];
    reg [1:0]  b_resp_q [$];
    integer    w_beat = 0;
    integer    wr_outstanding = 0;
    integer    wr_outstanding_max = 0;
    integer    aw_count = 0;
    integer    w_count = 0;
    integer    aw_expect_col = 0;
    integer    last_aw_cycle = -1;
    integer    aw_gap_min = 1000;
    integer    aw_gap_max = 0;
    integer    last_w_cycle = 0;

    always @(posedge clk) begin
        if (awvalid & awready) begin
            aw_addr_q.push_back(awaddr);
            aw_count = aw_count + 1;
            wr_outstanding = wr_outstanding + 1;
            if (wr_outstanding > wr_outstanding_max)
                wr_outstanding_max = wr_outstanding;
            check("awaddr", awaddr, frame_base + aw_expect_col * rows + 16 * cur_wb_stripe);
            check("awlen", awlen, 1);
            check("awsize", awsize, 3);
            check("awburst", awburst, 2'b01);
            if (last_aw_cycle >= 0) begin
                if (cycle - last_aw_cycle < aw_gap_min)
                    aw_gap_min = cycle - last_aw_cycle;
                if (cycle - last_aw_cycle > aw_gap_max)
                    aw_gap_max = cycle - last_aw_cycle;
            end
            last_aw_cycle = cycle;
            aw_expect_col = aw_expect_col + 1;
        end

        if (wvalid & wready) begin
            check("W beat after its AW", aw_count > w_count / 2, 1'b1);
            check("wstrb", wstrb, 8'hff);
            check("wlast", wlast, (w_beat == 1));
            check("wdata", wdata, tile_beat(cur_wb_stripe[0], w_count / 2, w_beat));
            w_count = w_count + 1;
            last_w_cycle = cycle;
            if (w_beat == 1) begin
                b_time_q.push_back(cycle + write_latency);
                w_beat = 0;
            end else begin
                w_beat = 1;
            end
        end

        if (bvalid & bready) begin
            wr_outstanding = wr_outstanding - 1;
            void'(b_time_q.pop_front());
            void'(aw_addr_q.pop_front());
        end

        awready <= pressure ? ($urandom % 3 != 0) : 1'b1;
        wready <= pressure ? ($urandom % 3 != 0) : 1'b1;

        if (b_time_q.size() != 0 && aw_addr_q.size() != 0 && b_time_q[0] <= cycle) begin
            bvalid <= 1'b1;
            bresp <= (aw_addr_q[0] == err_write_address) ? 2'b10 : 2'b00;
        end else begin
            bvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // tile and flag store

    reg [8:0]  wb_q [$];
    integer    wb_time_q [$];
    integer    wb_out_beat = 0;
    integer    wb_req_count = 0;
    integer    wb_req_cycle [0:255];
    integer    fill_expect = 0;
    integer    flag_expect = 0;
    integer    fill_after_abort = 0;

    always @(posedge clk) begin
        if (wb_req_valid & wb_req_ready & ~tile_stop) begin
            check("wb_req_col", wb_req_col, wb_req_count);
            check("wb_req_half", wb_req_half, cur_wb_stripe[0]);
            wb_req_cycle[wb_req_col] = cycle;
            wb_q.push_back({wb_req_half, wb_req_col});
            wb_time_q.push_back(cycle + tile_latency);
            wb_req_count = wb_req_count + 1;
        end

        if (wb_valid & wb_ready) begin
            if (wb_out_beat == 1) begin
                void'(wb_q.pop_front());
                void'(wb_time_q.pop_front());
                wb_out_beat = 0;
            end else begin
                wb_out_beat = 1;
            end
        end

        // the tile is held in reset during an abort, which empties its queue
        if (tile_stop) begin
            wb_q.delete();
            wb_time_q.delete();
            wb_out_beat = 0;
        end

        wb_req_ready <= pressure ? ($urandom % 2 == 0) : 1'b1;
        fill_ready <= pressure ? ($urandom % 3 != 0) : 1'b1;
        flag_fill_ready <= pressure ? ($urandom % 3 != 0) : 1'b1;

        if (!tile_stop && wb_q.size() != 0 && wb_time_q[0] <= cycle && (!pressure || $urandom % 3 != 0)) begin
            wb_valid <= 1'b1;
            wb_data <= tile_beat(wb_q[0][8], wb_q[0][7:0], wb_out_beat);
        end else begin
            wb_valid <= 1'b0;
        end

        if (abort_seen & (fill_valid | flag_fill_valid | wb_req_valid))
            fill_after_abort = fill_after_abort + 1;

        if (fill_valid & fill_ready) begin
            check("fill_col", fill_col, fill_expect / 2);
            check("fill_beat", fill_beat, fill_expect % 2);
            check("fill_half", fill_half, cur_fill_stripe[0]);
            check("fill_data", fill_data, mem_beat(frame_base + (fill_expect / 2) * rows + 16 * cur_fill_stripe + 8 * (fill_expect % 2)));
            // the write-back read of a column comes before its refill
            if (cur_wb && cur_wb_stripe[0] == cur_fill_stripe[0] && fill_col <= last_wb_col) begin
                checks = checks + 1;
                if (wb_req_cycle[fill_col] >= cycle) begin
                    errors = errors + 1;
                    $display("FAIL refill of column %0d before its write-back read", fill_col);
                end
            end
            fill_expect = fill_expect + 1;
        end

        if (flag_fill_valid & flag_fill_ready) begin
            check("flag_fill_col", flag_fill_col, flag_expect);
            check("flag_fill_half", flag_fill_half, cur_fill_stripe[0]);
            check("flag_fill_bits", flag_fill_bits,
                  {mem_byte(bitmap_base + flag_expect * rows / 8 + 2 * cur_fill_stripe + 1),
                   mem_byte(bitmap_base + flag_expect * rows / 8 + 2 * cur_fill_stripe)});
            flag_expect = flag_expect + 1;
        end
    end

    // ------------------------------------------------------------------
    // errors

    integer stripe_errors = 0;
    reg [5:0] error_stripes [$];
    integer first_errors = 0;
    reg [31:0] first_address = 32'd0;

    always @(posedge clk) begin
        if (stripe_error) begin
            stripe_errors = stripe_errors + 1;
            error_stripes.push_back(stripe_error_stripe);
        end
        if (err_first) begin
            first_errors = first_errors + 1;
            first_address = err_addr;
        end
    end

    // ------------------------------------------------------------------
    // job driver

    integer start_cycle;
    integer offset;

    // expected sequences of a job
    task prepare_job(input wb, input [5:0] wb_stripe, input fill, input [5:0] fill_stripe);
        integer column;
        begin
            cur_wb = wb;
            cur_fill = fill;
            cur_wb_stripe = wb_stripe;
            cur_fill_stripe = fill_stripe;
            rows = 256 * (rows_code + 1);
            last_wb_col = 190 - pad;
            ar_expect_col = 0;
            ar_expect_flag = 1'b0;
            aw_expect_col = 0;
            w_count = 0;
            wb_req_count = 0;
            fill_expect = 0;
            flag_expect = 0;
            last_aw_cycle = -1;
            aw_gap_min = 1000;
            aw_gap_max = 0;
            ar_count = 0;
            aw_count = 0;
            for (column = 0; column < 256; column = column + 1)
                wb_req_cycle[column] = 1 << 30;
        end
    endtask

    task run_job(input wb, input [5:0] wb_stripe, input fill, input [5:0] fill_stripe, input integer abort_after);
        integer waited;
        begin
            prepare_job(wb, wb_stripe, fill, fill_stripe);

            @(posedge clk);
            #1;
            job_start = 1'b1;
            job_wb = wb;
            job_wb_stripe = wb_stripe;
            job_fill = fill;
            job_fill_stripe = fill_stripe;
            start_cycle = cycle;
            @(posedge clk);
            #1;
            job_start = 1'b0;

            if (abort_after > 0) begin
                repeat (abort_after) @(posedge clk);
                #1;
                abort = 1'b1;
                tile_stop = 1'b1;
                @(posedge clk);
                #1;
                abort_seen = 1'b1;
                repeat (20) @(posedge clk);
                #1;
                abort = 1'b0;
            end

            waited = 0;
            while (job_busy !== 1'b0 && waited < 20000) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
            check("job ends", job_busy, 1'b0);
            offset = last_w_cycle - start_cycle;
            repeat (4) @(posedge clk);
            #1;
            check("bench read count", rd_outstanding, 0);
            check("bench write count", wr_outstanding, 0);
            check("W beats match AW", w_count, 2 * aw_count);
            if (abort_after == 0) begin
                check("data and flag reads", ar_count, fill ? 510 : 0);
                check("write-back bursts", aw_count, wb ? last_wb_col + 1 : 0);
                check("fill beats", fill_expect, fill ? 510 : 0);
                check("flag columns", flag_expect, fill ? 255 : 0);
            end
            abort_seen = 1'b0;
            tile_stop = 1'b0;
        end
    endtask

    integer offset_first;
    integer cycle_mark;

    initial begin
        // valid and ready outputs low in reset and two cycles after it
        repeat (3) @(posedge clk);
        #1;
        check("outputs in reset", {arvalid, rready, awvalid, wvalid, bready}, 5'd0);
        rst_port_n = 1'b1;
        repeat (2) begin
            @(posedge clk);
            #1;
            check("outputs after release", {arvalid, rready, awvalid, wvalid, bready}, 5'd0);
        end
        repeat (2) @(posedge clk);
        #1;
        check("ready outputs up", {rready, bready}, 2'b11);

        // the interface document's example: ROWS 512, column 5 of stripe 3
        // is read at 0x1000_0A30 and its flags at 0x2000_0146, on rdata[63:48]
        run_job(1'b0, 6'd0, 1'b1, 6'd3, 0);
        check("example data read", example_data, 32'h1000_0a30);
        check("example flag read", example_flag, 32'h2000_0146);

        // ideal memory: fills, then write-back with and without refill
        run_job(1'b0, 6'd0, 1'b1, 6'd0, 0);
        run_job(1'b0, 6'd0, 1'b1, 6'd1, 0);
        run_job(1'b1, 6'd0, 1'b1, 6'd2, 0);
        offset_first = offset;
        check("AW every 4 cycles, shortest", aw_gap_min, 4);
        check("AW every 4 cycles, longest", aw_gap_max, 4);
        run_job(1'b1, 6'd1, 1'b1, 6'd3, 0);
        check("last W beat offset, stripe 1", offset, offset_first);
        run_job(1'b1, 6'd2, 1'b0, 6'd0, 0);
        check("last W beat offset, no refill", offset, offset_first);
        check("read outstanding limit", rd_outstanding_max <= 32, 1'b1);
        check("write outstanding limit", wr_outstanding_max <= 8, 1'b1);

        // 768 rows, padding, bases near the top of the address space whose
        // columns cross a 256 KB boundary
        rows_code = 2'd2;
        pad = 8'd20;
        frame_base = 32'hfff3_ffd0;
        bitmap_base = 32'h7fff_fff8;
        read_latency = 20;
        run_job(1'b0, 6'd0, 1'b1, 6'd47, 0);
        run_job(1'b1, 6'd45, 1'b1, 6'd47, 0);
        check("last W beat offset, 768 rows", offset, offset_first - 4 * 20);
        run_job(1'b1, 6'd46, 1'b0, 6'd0, 0);

        // error responses: a flag read of stripe 5, then a write of stripe 3
        rows_code = 2'd0;
        pad = 8'd0;
        frame_base = 32'h0000_4000;
        bitmap_base = 32'h0000_8000;
        first_errors = 0;
        stripe_errors = 0;
        error_stripes.delete();
        run_job(1'b0, 6'd0, 1'b1, 6'd0, 0);
        err_read_address = 32'h0000_8000 + 2 * 32 + 2 * 5;
        err_write_address = 32'h0000_4000 + 9 * 256 + 16 * 3;
        run_job(1'b1, 6'd3, 1'b1, 6'd5, 0);
        check("error pulses", stripe_errors, 2);
        check("first error stripe", error_stripes[0], 6'd5);
        check("second error stripe", error_stripes[1], 6'd3);
        check("one first error", first_errors, 1);
        check("first error address", first_address, 32'h0000_8000 + 2 * 32 + 2 * 5);
        check("held error address", err_addr, 32'h0000_8000 + 2 * 32 + 2 * 5);
        err_read_address = 32'h0000_4000 + 3 * 256 + 16 * 7;
        err_write_address = 32'hffff_ffff;
        run_job(1'b1, 6'd5, 1'b1, 6'd7, 0);
        check("no new first error in the frame", first_errors, 1);
        check("stripe 7 error", error_stripes[2], 6'd7);
        run_job(1'b0, 6'd0, 1'b1, 6'd0, 0);
        run_job(1'b0, 6'd0, 1'b1, 6'd7, 0);
        check("first error of the next frame", first_errors, 2);
        check("its address", first_address, 32'h0000_4000 + 3 * 256 + 16 * 7);
        err_read_address = 32'hffff_ffff;

        // back-pressure everywhere
        pressure = 1'b1;
        read_latency = 64;
        write_latency = 30;
        run_job(1'b0, 6'd0, 1'b1, 6'd0, 0);
        run_job(1'b1, 6'd8, 1'b1, 6'd10, 0);
        run_job(1'b1, 6'd9, 1'b0, 6'd0, 0);
        check("read outstanding limit under pressure", rd_outstanding_max <= 32, 1'b1);
        check("write outstanding limit under pressure", wr_outstanding_max <= 8, 1'b1);
        pressure = 1'b0;
        write_latency = 8;

        // abort with bursts outstanding, then a clean job
        run_job(1'b1, 6'd2, 1'b1, 6'd4, 300);
        check("nothing new after abort", ar_after_abort, 0);
        check("no tile traffic after abort", fill_after_abort, 0);
        check("bursts were outstanding", ar_count > 0 && aw_count > 0, 1'b1);
        pressure = 1'b1;
        run_job(1'b1, 6'd2, 1'b1, 6'd4, 517);
        check("nothing new after abort under pressure", ar_after_abort, 0);
        check("no tile traffic after abort under pressure", fill_after_abort, 0);
        pressure = 1'b0;
        run_job(1'b1, 6'd2, 1'b1, 6'd4, 0);
        check("offset after abort", offset, offset_first);

        // core reset in the middle of a job; the interconnect resets with it
        prepare_job(1'b1, 6'd2, 1'b1, 6'd4);
        @(posedge clk);
        #1;
        job_start = 1'b1;
        job_wb = 1'b1;
        job_wb_stripe = 6'd2;
        job_fill = 1'b1;
        job_fill_stripe = 6'd4;
        @(posedge clk);
        #1;
        job_start = 1'b0;
        repeat (100) @(posedge clk);
        #1;
        check("bursts outstanding before reset", rd_outstanding > 0, 1'b1);
        rst_port_n = 1'b0;
        #1;
        check("outputs at reset assertion", {arvalid, rready, awvalid, wvalid, bready}, 5'd0);
        check("busy cleared by reset", job_busy, 1'b0);
        ar_addr_q.delete();
        ar_len_q.delete();
        ar_size_q.delete();
        ar_time_q.delete();
        aw_addr_q.delete();
        b_time_q.delete();
        b_resp_q.delete();
        rd_outstanding = 0;
        wr_outstanding = 0;
        r_beat = 0;
        w_beat = 0;
        tile_stop = 1'b1;
        repeat (16) @(posedge clk);
        #1;
        tile_stop = 1'b0;
        rst_port_n = 1'b1;
        repeat (4) @(posedge clk);
        run_job(1'b1, 6'd2, 1'b1, 6'd4, 0);
        check("offset after core reset", offset, offset_first);

        $display("mover: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $error("mover unit bench failed");
        else
            $display("1 passed, 0 failed");
        $finish;
    end

endmodule
