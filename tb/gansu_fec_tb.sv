// Gansu-FEC top-level testbench
`timescale 1ns/1ps

// Frame memory behind the AXI4 port, with protocol checks and a record of the traffic
module gansu_fec_axi_memory (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  longint      cycle,

    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic [1:0]  arburst,
    input  logic        arvalid,
    output logic        arready,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast,
    output logic        rvalid,
    input  logic        rready,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic [2:0]  awsize,
    input  logic [1:0]  awburst,
    input  logic        awvalid,
    output logic        awready,
    input  logic [63:0] wdata,
    input  logic [7:0]  wstrb,
    input  logic        wlast,
    input  logic        wvalid,
    output logic        wready,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready
);

    // contents
    logic [63:0] frame_words  [0:32767];
    logic [63:0] bitmap_words [0:4095];

    // configuration, set by the bench between frames
    logic [31:0] frame_base = 32'h0;
    logic [31:0] bitmap_base = 32'h0;
    int          rows = 256;
    int          pad = 0;
    int          read_latency = 64;
    int          write_latency = 2;
    bit          backpressure = 1'b0;
    logic [31:0] stall_addr = 32'h0;
    int          stall_cycles = 0;
    int          refill_stall = 0;
    logic [31:0] read_error_addr = 32'h0;
    logic [31:0] write_error_addr = 32'h0;
    bit          store_error_writes = 1'b1;
    longint      quiet_from = -1;
    logic [31:0] seed = 32'h1;

    // limits and fault injection, for showing that the checks fire
    int          max_reads = 32;
    int          max_writes = 8;
    int          page_shift = 0;
    bit          allow_early_beats = 1'b1;
    bit          break_hold = 1'b0;

    // record of the current frame
    int          data_reads  [0:254][0:63];
    int          flag_reads  [0:254][0:63];
    int          write_column [0:63];
    longint      last_w_cycle [0:63];
    int          reads_accepted = 0;
    int          writes_accepted = 0;
    int          writes_answered = 0;
    int          read_outstanding = 0;
    int          write_outstanding = 0;
    realtime     last_b_time = 0.0;
    bit          first_read_seen = 1'b0;
    longint      first_read_cycle = 0;
    bit          stall_seen = 1'b0;
    int          refill_stalls = 0;
    int          error_count = 0;

    typedef struct packed {
        logic [31:0] addr;
        logic [7:0]  len;
        logic        error;
        logic [63:0] due;
    } burst_t;

    burst_t      read_queue [$];
    burst_t      write_queue [$];
    burst_t      response_queue [$];
    int          r_beat = 0;
    int          w_beat = 0;
    int          early_beats = 0;
    logic [63:0] early_data [0:1];
    logic [31:0] torn_addr = 32'h0;

    logic        ar_waiting = 1'b0;
    logic        aw_waiting = 1'b0;
    logic        w_waiting = 1'b0;
    logic [44:0] ar_held = '0;
    logic [44:0] aw_held = '0;
    logic [72:0] w_held = '0;
    logic [31:0] prng = 32'h1;

    initial begin
        arready = 1'b1;
        awready = 1'b1;
        wready = 1'b1;
        rvalid = 1'b0;
        bvalid = 1'b0;
        rdata = '0;
        rresp = 2'b00;
        rlast = 1'b0;
        bresp = 2'b00;
        for (int i = 0; i < 32768; i++) frame_words[i] = '0;
        for (int i = 0; i < 4096; i++) bitmap_words[i] = '0;
        early_data[0] = '0;
        early_data[1] = '0;
        clear_record();
    end

    task automatic complain(input string message);
        error_count++;
        if (error_count <= 20)
            $display("FAIL axi: %s (core cycle %0d)", message, cycle);
    endtask

    task automatic clear_record();
        for (int c = 0; c < 255; c++)
            for (int s = 0; s < 64; s++) begin
                data_reads[c][s] = 0;
                flag_reads[c][s] = 0;
            end
        for (int s = 0; s < 64; s++) begin
            write_column[s] = 0;
            last_w_cycle[s] = 0;
        end
        reads_accepted = 0;
        writes_accepted = 0;
        writes_answered = 0;
        first_read_seen = 1'b0;
        first_read_cycle = 0;
        stall_seen = 1'b0;
        refill_stalls = 0;
        torn_addr = 32'h0;
        last_b_time = 0.0;
    endtask

    function automatic logic [31:0] next_random();
        prng = prng ^ (prng << 13);
        prng = prng ^ (prng >> 17);
        prng = prng ^ (prng << 5);
        return prng;
    endfunction

    // three in four when back-pressure is on
    function automatic logic offer();
        if (!backpressure) return 1'b1;
        return next_random()[1:0] != 2'b00;
    endfunction

    function automatic int frame_bytes();
        return 255 * rows;
    endfunction

    function automatic bit in_frame(input logic [31:0] addr, input int bytes);
        return addr >= frame_base && longint'(addr) + bytes <= longint'(frame_base) + frame_bytes();
    endfunction

    function automatic bit in_bitmap(input logic [31:0] addr, input int bytes);
        return addr >= bitmap_base && longint'(addr) + bytes <= longint'(bitmap_base) + frame_bytes() / 8;
    endfunction

    function automatic logic [63:0] read_word(input burst_t burst, input int beat);
        if (burst.error) return 64'hBAD0_BAD1_BAD2_BAD3;
        if (burst.len == 8'd1) begin
            if (in_frame(burst.addr, 16)) return frame_words[(burst.addr - frame_base) / 8 + beat];
        end else if (in_bitmap(burst.addr, 2)) begin
            return bitmap_words[((burst.addr & ~32'h7) - bitmap_base) / 8];
        end
        return 64'hDEAD_DEAD_DEAD_DEAD;
    endfunction

    task automatic accept_read();
        burst_t burst;
        int     offset;
        int     column;
        int     stripe;
        int     bytes;
        int     extra;

        extra = 0;
        bytes = (int'(arlen) + 1) << arsize;
        if (arburst != 2'b01) complain($sformatf("arburst %0d at %08x", arburst, araddr));
        if (arlen == 8'd1 && arsize == 3'd3) begin
            if (!in_frame(araddr, 16) || araddr[3:0] != 4'h0) begin
                complain($sformatf("data read at %08x outside the frame or unaligned", araddr));
            end else begin
                offset = araddr - frame_base;
                column = offset / rows;
                stripe = (offset % rows) / 16;
                data_reads[column][stripe]++;

                // refill stall, one cycle longer in each odd stripe from 3 on
                if (refill_stall > 0 && column == 0 && stripe >= 3 && stripe % 2 == 1 && data_reads[0][stripe] == 1) begin
                    extra = refill_stall + (stripe - 3) / 2;
                    refill_stalls++;
                end
            end
        end else if (arlen == 8'd0 && arsize == 3'd1) begin
            if (!in_bitmap(araddr, 2) || araddr[0] != 1'b0) begin
                complain($sformatf("flag read at %08x outside the bitmap or unaligned", araddr));
            end else begin
                offset = araddr - bitmap_base;
                column = offset / (rows / 8);
                stripe = (offset % (rows / 8)) / 2;
                flag_reads[column][stripe]++;
            end
        end else begin
            complain($sformatf("read at %08x with arlen %0d arsize %0d", araddr, arlen, arsize));
        end
        if (int'(araddr[11:0]) + page_shift + bytes > 4096) complain($sformatf("read at %08x crosses 4 KB", araddr));

        burst.addr = araddr;
        burst.len = arlen;
        burst.error = read_error_addr != 0 && araddr == read_error_addr;
        burst.due = cycle + read_latency + extra;
        if (stall_cycles > 0 && araddr == stall_addr && !stall_seen) begin
            burst.due = burst.due + stall_cycles;
            stall_seen = 1'b1;
        end
        read_queue.push_back(burst);
        read_outstanding++;
        reads_accepted++;
    endtask

    task automatic accept_write();
        burst_t burst;
        int     offset;
        int     column;
        int     stripe;

        if (awburst != 2'b01 || awlen != 8'd1 || awsize != 3'd3)
            complain($sformatf("write at %08x with awlen %0d awsize %0d awburst %0d", awaddr, awlen, awsize, awburst));
        if (!in_frame(awaddr, 16) || awaddr[3:0] != 4'h0) begin
            complain($sformatf("write at %08x outside the frame or unaligned", awaddr));
        end else begin
            offset = awaddr - frame_base;
            column = offset / rows;
            stripe = (offset % rows) / 16;
            if (column > 190 - pad)
                complain($sformatf("write-back of column %0d of stripe %0d, past the application columns", column, stripe));
            if (column != write_column[stripe])
                complain($sformatf("write-back of column %0d of stripe %0d where column %0d was due", column, stripe, write_column[stripe]));
            write_column[stripe] = column + 1;
        end
        if (int'(awaddr[11:0]) + page_shift + 16 > 4096) complain($sformatf("write at %08x crosses 4 KB", awaddr));

        burst.addr = awaddr;
        burst.len = awlen;
        burst.error = write_error_addr != 0 && awaddr == write_error_addr;
        burst.due = 0;
        write_queue.push_back(burst);
        write_outstanding++;
        writes_accepted++;
        for (int i = 0; i < early_beats; i++) take_beat(early_data[i]);
        early_beats = 0;
    endtask

    // A beat may be taken while its AW is still waiting for awready, because
    // the master shows both together; it is kept until that AW is accepted.
    task automatic accept_beat();
        if (wstrb != 8'hFF) complain($sformatf("wstrb %02x", wstrb));
        if (wlast != ((write_queue.size() == 0 ? early_beats : w_beat) == 1))
            complain($sformatf("wlast %0d on beat %0d", wlast, write_queue.size() == 0 ? early_beats : w_beat));
        if (write_queue.size() != 0) begin
            take_beat(wdata);
        end else if (awvalid && allow_early_beats && early_beats < 2) begin
            early_data[early_beats] = wdata;
            early_beats++;
        end else begin
            complain("W beat with no write address issued");
        end
    endtask

    task automatic take_beat(input logic [63:0] data);
        burst_t burst;
        int     index;

        burst = write_queue[0];
        if (in_frame(burst.addr, 16) && (store_error_writes || !burst.error)) begin
            index = (burst.addr - frame_base) / 8 + w_beat;
            frame_words[index] = data;
        end
        w_beat++;
        if (w_beat == 2) begin
            if (in_frame(burst.addr, 16))
                last_w_cycle[((burst.addr - frame_base) % rows) / 16] = cycle;
            burst.due = cycle + write_latency;
            response_queue.push_back(burst);
            void'(write_queue.pop_front());
            w_beat = 0;
        end
    endtask

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            // the memory shares ARESETn and drops every transaction in flight
            if (write_queue.size() != 0 && w_beat != 0) torn_addr = write_queue[0].addr;
            read_queue.delete();
            write_queue.delete();
            response_queue.delete();
            r_beat = 0;
            w_beat = 0;
            early_beats = 0;
            read_outstanding = 0;
            write_outstanding = 0;
            ar_waiting = 1'b0;
            aw_waiting = 1'b0;
            w_waiting = 1'b0;
            rvalid <= 1'b0;
            bvalid <= 1'b0;
            rlast <= 1'b0;
            arready <= 1'b1;
            awready <= 1'b1;
            wready <= 1'b1;
            prng = seed | 32'h1;
        end else begin
            // held requests
            if (ar_waiting && (!arvalid || {araddr, arlen, arsize, arburst} != ar_held))
                complain("read address changed or dropped before its handshake");
            if (aw_waiting && (!awvalid || {awaddr, awlen, awsize, awburst} != aw_held))
                complain("write address changed or dropped before its handshake");
            if (w_waiting && (!wvalid || {wdata, wlast} != w_held))
                complain("write data changed or dropped before its handshake");

            if (quiet_from >= 0 && cycle >= quiet_from) begin
                if (arvalid && !ar_waiting) complain($sformatf("new read at %08x after the port should be quiet", araddr));
                if (awvalid && !aw_waiting) complain($sformatf("new write at %08x after the port should be quiet", awaddr));
            end
            if (arvalid && !first_read_seen) begin
                first_read_seen = 1'b1;
                first_read_cycle = cycle;
            end

            ar_waiting = arvalid && !arready;
            aw_waiting = awvalid && !awready;
            w_waiting = wvalid && !wready;
            ar_held = {araddr, arlen, arsize, arburst};
            if (break_hold && ar_waiting) ar_held[0] = !ar_held[0];
            aw_held = {awaddr, awlen, awsize, awburst};
            w_held = {wdata, wlast};

            // requests
            if (arvalid && arready) accept_read();
            if (awvalid && awready) accept_write();
            if (wvalid && wready) accept_beat();

            // responses taken
            if (rvalid && rready) begin
                r_beat++;
                if (r_beat > int'(read_queue[0].len)) begin
                    void'(read_queue.pop_front());
                    r_beat = 0;
                    read_outstanding--;
                end
            end
            if (bvalid && bready) begin
                void'(response_queue.pop_front());
                write_outstanding--;
                writes_answered++;
                last_b_time = $realtime;
            end

            if (read_outstanding > max_reads) complain($sformatf("%0d reads outstanding", read_outstanding));
            if (write_outstanding > max_writes) complain($sformatf("%0d writes outstanding", write_outstanding));

            // responses offered
            if (!(rvalid && !rready)) begin
                if (read_queue.size() > 0 && read_queue[0].due <= cycle + 1 && offer()) begin
                    rvalid <= 1'b1;
                    rdata <= read_word(read_queue[0], r_beat);
                    rresp <= read_queue[0].error ? 2'b10 : 2'b00;
                    rlast <= r_beat == int'(read_queue[0].len);
                end else begin
                    rvalid <= 1'b0;
                    rlast <= 1'b0;
                end
            end
            if (!(bvalid && !bready)) begin
                if (response_queue.size() > 0 && response_queue[0].due <= cycle + 1 && offer()) begin
                    bvalid <= 1'b1;
                    bresp <= response_queue[0].error ? 2'b10 : 2'b00;
                end else begin
                    bvalid <= 1'b0;
                end
            end

            arready <= offer();
            awready <= offer();
            wready <= offer();
        end
    end

endmodule


module gansu_fec_tb;

    localparam logic [11:0] REG_CTRL        = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h004;
    localparam logic [11:0] REG_FRAME_BASE  = 12'h008;
    localparam logic [11:0] REG_BITMAP_BASE = 12'h00C;
    localparam logic [11:0] REG_GEOMETRY    = 12'h010;
    localparam logic [11:0] REG_CORRECTED   = 12'h014;
    localparam logic [11:0] REG_FAILED      = 12'h018;
    localparam logic [11:0] REG_ERR_ADDR    = 12'h01C;

    localparam logic [31:0] BUSY       = 32'h01;
    localparam logic [31:0] DONE       = 32'h02;
    localparam logic [31:0] AXI_ERR    = 32'h04;
    localparam logic [31:0] ABORTED    = 32'h08;
    localparam logic [31:0] CORE_READY = 32'h10;

    localparam logic [31:0] START  = 32'h1;
    localparam logic [31:0] IRQ_EN = 32'h2;

    longint watchdog_cycles = 3_000_000;

    // run options
    string  test_name = "workload";
    real    core_period = 12.5;
    real    apb_period = 40.0;
    real    apb_phase = 7.3;
    int     lanes = 1;
    int     seed = 1;

    // +inject=NAME spoils one input or bound so that its check can be seen to
    // fail; no run of the sign-off list sets it
    string  inject = "";

    // clocks and resets
    logic core_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic apb_rst_n = 1'b1;
    longint core_cycle = 0;

    // APB bus
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h0;
    logic [31:0] apb_pwdata = 32'h0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq_done;

    // AXI bus
    wire [31:0] m_axi_araddr;
    wire [7:0]  m_axi_arlen;
    wire [2:0]  m_axi_arsize;
    wire [1:0]  m_axi_arburst;
    wire        m_axi_arvalid;
    wire        m_axi_arready;
    wire [63:0] m_axi_rdata;
    wire [1:0]  m_axi_rresp;
    wire        m_axi_rlast;
    wire        m_axi_rvalid;
    wire        m_axi_rready;
    wire [31:0] m_axi_awaddr;
    wire [7:0]  m_axi_awlen;
    wire [2:0]  m_axi_awsize;
    wire [1:0]  m_axi_awburst;
    wire        m_axi_awvalid;
    wire        m_axi_awready;
    wire [63:0] m_axi_wdata;
    wire [7:0]  m_axi_wstrb;
    wire        m_axi_wlast;
    wire        m_axi_wvalid;
    wire        m_axi_wready;
    wire [1:0]  m_axi_bresp;
    wire        m_axi_bvalid;
    wire        m_axi_bready;

    wire [7:0]  scan_out;

    gansu_fec dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq_done      (irq_done),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    gansu_fec_axi_memory memory (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .cycle      (core_cycle),
        .araddr     (m_axi_araddr),
        .arlen      (m_axi_arlen),
        .arsize     (m_axi_arsize),
        .arburst    (m_axi_arburst),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready),
        .awaddr     (m_axi_awaddr),
        .awlen      (m_axi_awlen),
        .awsize     (m_axi_awsize),
        .awburst    (m_axi_awburst),
        .awvalid    (m_axi_awvalid),
        .awready    (m_axi_awready),
        .wdata      (m_axi_wdata),
        .wstrb      (m_axi_wstrb),
        .wlast      (m_axi_wlast),
        .wvalid     (m_axi_wvalid),
        .wready     (m_axi_wready),
        .bresp      (m_axi_bresp),
        .bvalid     (m_axi_bvalid),
        .bready     (m_axi_bready)
    );

    // ------------------------------------------------------------------
    // Reporting

    int fail_count = 0;
    int check_count = 0;

    task automatic finish_run();
        if (memory.error_count > 0) begin
            fail_count += memory.error_count;
            $display("FAIL axi: %0d protocol or traffic errors in all", memory.error_count);
        end
        $display("checks: %0d, failed: %0d, core cycles: %0d", check_count, fail_count, core_cycle);
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("gansu_fec_tb: %0d checks failed", fail_count);
        end
        $finish(0);
    endtask

    // The simulator inlines every task at each call, so the reporting tasks
    // stay small and the heavy ones run in the service processes further down.
    task automatic fail(input string message);
        fail_count++;
        $display("FAIL %s (core cycle %0d)", message, core_cycle);
    endtask

    task automatic check(input bit condition, input string name, input string detail = "");
        check_count++;
        if (condition) $display("ok   %s", name);
        else fail({name, ": ", detail});
    endtask

    initial begin
        wait (fail_count >= 40);
        $display("too many failures, stopping");
        finish_run();
    end

    // ------------------------------------------------------------------
    // Clocks, cycle count and watchdog

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        if (core_period <= 0.0) core_period = 12.5;
        #(core_period / 2.0);
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        apb_phase = 3.1 + real'((seed * 7) % 31);
        #(apb_phase);
        forever begin
            apb_clk = 1'b1;
            #(apb_period / 2.0);
            apb_clk = 1'b0;
            #(apb_period / 2.0);
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (core_cycle == watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
            finish_run();
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic apb_cycles(input int count);
        repeat (count) @(posedge apb_clk);
    endtask

    // ------------------------------------------------------------------
    // Reset monitors
    //
    // Outputs are judged only once the first reset has acted, because the
    // design starts from a random state.

    bit   core_armed = 1'b0;
    bit   apb_armed = 1'b0;
    int   core_reset_edges = 0;
    int   core_after_release = 2;
    int   apb_reset_edges = 0;
    int   apb_after_release = 2;
    bit   port_error_seen = 1'b0;
    bit   apb_error_seen = 1'b0;

    wire axi_outputs = m_axi_arvalid | m_axi_rready | m_axi_awvalid | m_axi_wvalid | m_axi_bready
                       | (inject == "reset_window" && m_axi_arready);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_reset_edges <= core_reset_edges + 1;
            core_after_release <= 0;
            if (core_reset_edges >= 2) core_armed <= 1'b1;
            if (core_armed && axi_outputs && !port_error_seen) begin
                port_error_seen <= 1'b1;
                fail("AXI valid or ready output high during core reset");
            end
        end else begin
            core_reset_edges <= 0;
            if (core_after_release < 2) begin
                core_after_release <= core_after_release + 1;
                if (core_armed && axi_outputs && !port_error_seen) begin
                    port_error_seen <= 1'b1;
                    fail("AXI valid or ready output high within two cycles of the core reset's release");
                end
            end
        end
    end

    always @(negedge core_rst_n) begin
        if (core_armed) begin
            #0.5;
            if (axi_outputs) fail("AXI valid or ready output still high just after core_rst_n fell");
        end
    end

    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            apb_reset_edges <= apb_reset_edges + 1;
            apb_after_release <= 0;
            if (apb_reset_edges >= 2) apb_armed <= 1'b1;
            if (apb_armed && (apb_pready || irq_done) && !apb_error_seen) begin
                apb_error_seen <= 1'b1;
                fail("apb_pready or irq_done high during APB reset");
            end
        end else begin
            apb_reset_edges <= 0;
            if (apb_after_release < 2) begin
                apb_after_release <= apb_after_release + 1;
                if (apb_armed && apb_pready && !apb_error_seen) begin
                    apb_error_seen <= 1'b1;
                    fail("apb_pready high within two cycles of the APB reset's release");
                end
            end
        end
    end

    // read data is zero outside the access phase of a read
    bit prdata_error_seen = 1'b0;
    always @(posedge apb_clk) begin
        if (apb_armed && (!(apb_psel && apb_penable && !apb_pwrite) || inject == "prdata") && apb_prdata != 32'h0
            && !prdata_error_seen) begin
            prdata_error_seen <= 1'b1;
            fail($sformatf("apb_prdata %08x outside a read's access phase", apb_prdata));
        end
    end

    // ------------------------------------------------------------------
    // Done interrupt
    //
    // irq_expect: 0 no rise allowed, 1 the end of a frame, 2 allowed (interrupt
    // enable tests)

    int      irq_expect = 0;
    int      irq_rises = 0;
    realtime irq_rise_time = 0.0;
    longint  irq_rise_cycle = 0;
    int      expected_writes = 0;
    // A read error in the last stripe skips its write-back, and the frame then ends at that
    // write-back's slot, up to one stripe period after the last write response.
    realtime done_allowance = 0.0;

    always @(posedge irq_done) begin
        if (apb_armed && apb_rst_n) begin
            irq_rises++;
            irq_rise_time = $realtime;
            irq_rise_cycle = core_cycle;
            if (irq_expect == 0) begin
                fail("irq_done rose with no frame to finish");
            end else if (irq_expect == 1) begin
                irq_expect = 0;
                if (memory.writes_answered != expected_writes || memory.write_outstanding != 0)
                    fail($sformatf("done with %0d of %0d write responses in", memory.writes_answered, expected_writes));
                else if (irq_rise_time - memory.last_b_time > (inject == "done_window" ? 0.0 : done_allowance + 4.0 * apb_period))
                    fail($sformatf("done %0.1f ns after the last write response", irq_rise_time - memory.last_b_time));
            end
        end
    end

    // ------------------------------------------------------------------
    // APB master

    longint  transfer_end_cycle = 0;

    bit          apb_busy = 1'b0;
    bit          apb_request_write = 1'b0;
    bit          apb_request_immediate = 1'b0;
    logic [11:0] apb_request_addr = 12'h0;
    logic [31:0] apb_request_data = 32'h0;
    logic [31:0] apb_response_data = 32'h0;
    bit          apb_response_error = 1'b0;

    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr, input bit immediate = 1'b0);
        apb_request_write = write;
        apb_request_addr = addr;
        apb_request_data = wdata;
        apb_request_immediate = immediate;
        apb_busy = 1'b1;
        wait (!apb_busy);
        rdata = apb_response_data;
        slverr = apb_response_error;
    endtask

    // Bus signals change at falling edges, so the design samples them at rising
    // edges without a race. An immediate transfer starts its setup phase at once.
    initial forever begin
        int waited;

        wait (apb_busy);
        waited = 0;
        if (!apb_request_immediate) @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_addr;
        apb_pwdata = apb_request_write ? apb_request_data : 32'h0;
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        forever begin
            @(posedge apb_clk);
            if (apb_pready) break;
            waited++;
            if (waited > 64) begin
                fail($sformatf("APB transfer at %03x never completes", apb_request_addr));
                break;
            end
        end
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        transfer_end_cycle = core_cycle;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'h0;
        apb_busy = 1'b0;
    end

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0,
                             input bit immediate = 1'b0);
        logic [31:0] unused;
        bit          slverr;

        apb_transfer(1'b1, addr, data, unused, slverr, immediate);
        if (slverr != expect_error)
            fail($sformatf("write of %08x to %03x: PSLVERR %0d where %0d was due", data, addr, slverr, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
        bit slverr;

        apb_transfer(1'b0, addr, 32'h0, data, slverr);
        if (slverr != expect_error)
            fail($sformatf("read of %03x: PSLVERR %0d where %0d was due", addr, slverr, expect_error));
    endtask

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
        logic [31:0] value;

        apb_read(addr, value);
        check(value == expected, $sformatf("%s reads %08x", name, expected), $sformatf("read %08x", value));
    endtask

    // every register but STATUS back at zero after an APB reset
    task automatic expect_registers_reset(input string label);
        expect_register(REG_CTRL, 32'h0, {label, ": CTRL reset"});
        expect_register(REG_FRAME_BASE, 32'h0, {label, ": FRAME_BASE reset"});
        expect_register(REG_BITMAP_BASE, 32'h0, {label, ": BITMAP_BASE reset"});
        expect_register(REG_GEOMETRY, 32'h0, {label, ": GEOMETRY reset"});
        expect_register(REG_CORRECTED, 32'h0, {label, ": CORRECTED reset"});
        expect_register(REG_FAILED, 32'h0, {label, ": FAILED reset"});
        expect_register(REG_ERR_ADDR, 32'h0, {label, ": ERR_ADDR reset"});
    endtask

    // poll STATUS until the masked bits match
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string name);
        logic [31:0] status;
        int          tries;

        tries = 0;
        status = 32'h0;
        do begin
            apb_read(REG_STATUS, status);
            tries++;
        end while ((status & mask) != value && tries < limit);
        check((status & mask) == value, name, $sformatf("STATUS %08x", status));
    endtask

    // ------------------------------------------------------------------
    // Resets driven by the tests

    task automatic core_reset(input int cycles, input real offset = 1.0);
        @(negedge core_clk);
        #(offset);
        core_rst_n = 1'b0;
        #(cycles * core_period);
        core_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Cases

    string       case_dir = "tests/cases/";
    string       case_name = "";
    logic [31:0] params [0:15];
    logic [63:0] expected_frame [0:32767];
    logic [63:0] initial_frame [0:32767];
    logic [63:0] bitmap_in [0:4095];
    int          rows = 256;
    int          pad = 0;
    int          punc = 0;
    int          stripes = 16;
    int          frame_words = 0;
    int          bitmap_words = 0;
    int          error_stripe = -1;
    logic [31:0] geometry_readback = 32'h0;

    initial begin
        for (int i = 0; i < 16; i++) params[i] = '0;
        for (int i = 0; i < 32768; i++) begin
            expected_frame[i] = '0;
            initial_frame[i] = '0;
        end
        for (int i = 0; i < 4096; i++) bitmap_in[i] = '0;
    end

    // one word a line; returns -1 when the file can't be opened
    function automatic int count_words(input string path);
        int    fd;
        int    count;
        string line;
        byte   first;

        fd = $fopen(path, "r");
        if (fd == 0) return -1;
        count = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0) break;
            if (line.len() == 0) continue;
            first = line[0];
            if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
                count++;
        end
        $fclose(fd);
        return count;
    endfunction

    task automatic expect_words(input string file, input int needed, output bit good);
        int count;

        good = 1'b0;
        count = count_words({case_dir, case_name, "/", file});
        if (count < 0)
            fail($sformatf("case %s: %s is missing", case_name, file));
        else if (count != needed)
            fail($sformatf("case %s: %s has %0d words, %0d expected", case_name, file, count, needed));
        else
            good = 1'b1;
    endtask

    task automatic load_case(input string name, output bit loaded);
        string dir;
        bit    good;

        loaded = 1'b0;
        case_name = name;
        dir = {case_dir, name, "/"};
        expect_words("params.hex", 14, good);
        if (!good) return;
        $readmemh({dir, "params.hex"}, params, 0, 13);

        rows = 256 * (int'(params[2][1:0]) + 1);
        pad = int'(params[2][15:8]) > 190 ? 190 : int'(params[2][15:8]);
        punc = int'(params[2][21:16]);
        stripes = rows / 16;
        frame_words = 255 * rows / 8;
        bitmap_words = 255 * rows / 64;
        geometry_readback = {10'h0, params[2][21:16], 8'(pad), 6'h0, params[2][1:0]};
        if (params[11] != rows || params[12] != pad || params[13] != punc || params[5] != frame_words || params[6] != bitmap_words) begin
            fail($sformatf("case %s: params disagree with GEOMETRY %08x", name, params[2]));
            return;
        end
        expect_words("frame_in.hex", frame_words, good);
        if (!good) return;
        expect_words("frame_out.hex", frame_words, good);
        if (!good) return;
        expect_words("bitmap.hex", bitmap_words, good);
        if (!good) return;
        $readmemh({dir, "frame_in.hex"}, memory.frame_words, 0, frame_words - 1);
        $readmemh({dir, "frame_in.hex"}, initial_frame, 0, frame_words - 1);
        $readmemh({dir, "frame_out.hex"}, expected_frame, 0, frame_words - 1);
        $readmemh({dir, "bitmap.hex"}, memory.bitmap_words, 0, bitmap_words - 1);
        $readmemh({dir, "bitmap.hex"}, bitmap_in, 0, bitmap_words - 1);

        memory.frame_base = params[0];
        memory.bitmap_base = params[1];
        memory.rows = rows;
        memory.pad = pad;
        memory.read_error_addr = params[7];
        memory.write_error_addr = params[8];
        error_stripe = -1;
        if (params[7] != 0) begin
            if (params[7] >= params[0] && params[7] < params[0] + 255 * rows)
                error_stripe = ((params[7] - params[0]) % rows) / 16;
            else
                error_stripe = ((params[7] - params[1]) % (rows / 8)) / 2;
        end
        expected_writes = (error_stripe >= 0 ? stripes - 1 : stripes) * (191 - pad);
        done_allowance = (error_stripe == stripes - 1) ? (16 * 512 / lanes) * core_period : 0.0;
        $display("case %s: %0d rows, PAD %0d, PUNC %0d, %0d corrected and %0d failed expected",
                 name, rows, pad, punc, params[3], params[4]);
        if (inject == "frame") expected_frame[1][7:0] = expected_frame[1][7:0] ^ 8'h01;
        if (inject == "bitmap") bitmap_in[0][0] = !bitmap_in[0][0];
        if (inject == "counts") params[3] = params[3] + 1;
        if (inject == "region") memory.frame_base = memory.frame_base + 16;
        if (inject == "quiet") memory.quiet_from = 5000;
        if (inject == "outstanding") memory.max_reads = 4;
        if (inject == "page") memory.page_shift = 4090;
        if (inject == "early") memory.allow_early_beats = 1'b0;
        if (inject == "hold") memory.break_hold = 1'b1;
        if (inject == "watchdog") watchdog_cycles = 20000;
        loaded = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Frames

    longint  start_cycle = 0;

    task automatic program_descriptor();
        apb_write(REG_FRAME_BASE, params[0]);
        apb_write(REG_BITMAP_BASE, params[1]);
        apb_write(REG_GEOMETRY, params[2]);
        expect_register(REG_GEOMETRY, geometry_readback, "GEOMETRY");
    endtask

    task automatic start_frame();
        memory.clear_record();
        if (inject == "order") memory.write_column[0] = 1;
        irq_expect = inject == "irq" ? 0 : 1;
        apb_write(REG_CTRL, START | IRQ_EN);
        start_cycle = transfer_end_cycle;
    endtask

    // back-pressure everywhere, the longest latency and a 4,000-cycle stall on
    // the first data read of stripe 3
    task automatic stress_memory();
        memory.backpressure = 1'b1;
        memory.read_latency = 256;
        memory.write_latency = 40;
        memory.stall_addr = params[0] + 48;
        memory.stall_cycles = 4000;
        if (inject == "stall") memory.stall_addr = 32'h1;
    endtask

    task automatic wait_done(input int extra_cycles = 0);
        int limit;
        int waited;

        limit = rows * 640 + 20000 + extra_cycles;
        waited = 0;
        while (!irq_done && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        check(irq_done == 1'b1, $sformatf("%s: irq_done", case_name), $sformatf("no done within %0d core cycles", limit));
    endtask

    task automatic check_start_latency();
        real latency;

        if (!memory.first_read_seen) begin
            fail($sformatf("%s: no read after START", case_name));
            return;
        end
        latency = real'(memory.first_read_cycle - start_cycle) * core_period;
        check(latency <= 20.0 * core_period + 3.0 * apb_period + core_period - (inject == "start" ? 300.0 : 0.0),
              $sformatf("%s: first read within 20 core and 3 APB cycles of START", case_name),
              $sformatf("%0.1f ns", latency));
    endtask

    task automatic check_frame_memory();
        int bad;
        int offset;

        bad = 0;
        for (int i = 0; i < frame_words; i++) begin
            if (memory.frame_words[i] != expected_frame[i]) begin
                for (int b = 0; b < 8; b++) begin
                    if (memory.frame_words[i][8*b +: 8] != expected_frame[i][8*b +: 8]) begin
                        bad++;
                        offset = 8 * i + b;
                        if (bad <= 8)
                            $display("     row %0d column %0d: %02x, expected %02x", offset % rows, offset / rows,
                                     memory.frame_words[i][8*b +: 8], expected_frame[i][8*b +: 8]);
                    end
                end
            end
        end
        check(bad == 0, $sformatf("%s: frame memory equals frame_out", case_name), $sformatf("%0d bytes differ", bad));

        bad = 0;
        for (int i = 0; i < bitmap_words; i++)
            if (memory.bitmap_words[i] != bitmap_in[i]) bad++;
        check(bad == 0, $sformatf("%s: bitmap unchanged", case_name), $sformatf("%0d words differ", bad));
    endtask

    // after an abandoned frame: written columns hold frame_out, the rest frame_in
    task automatic check_partial_memory();
        int          bad;
        int          offset;
        int          column;
        int          stripe;
        int          whole;
        logic [63:0] expected;

        bad = 0;
        for (int i = 0; i < frame_words; i++) begin
            offset = 8 * i;
            column = offset / rows;
            stripe = (offset % rows) / 16;
            expected = column < memory.write_column[stripe] ? expected_frame[i] : initial_frame[i];
            if (memory.torn_addr != 0 && (memory.torn_addr - params[0]) / 16 == i / 2)
                expected = memory.frame_words[i];
            if (memory.frame_words[i] != expected) begin
                bad++;
                if (bad <= 8)
                    $display("     column %0d stripe %0d word %0d: %016x, expected %016x", column, stripe, i,
                             memory.frame_words[i], expected);
            end
        end
        whole = 0;
        for (int k = 0; k < stripes; k++)
            if (memory.write_column[k] == 191 - pad) whole++;
        check(bad == 0 && whole >= 2,
              $sformatf("%s: %0d stripes written back hold frame_out, the rest frame_in", case_name, whole),
              $sformatf("%0d words differ", bad));
    endtask

    task automatic check_traffic();
        int missing;
        int extra;
        int short_stripes;

        if (inject == "reads") memory.data_reads[3][1]++;
        missing = 0;
        extra = 0;
        for (int c = 0; c < 255; c++)
            for (int s = 0; s < stripes; s++) begin
                if (memory.data_reads[c][s] == 0 || memory.flag_reads[c][s] == 0) missing++;
                if (memory.data_reads[c][s] > 1 || memory.flag_reads[c][s] > 1) extra++;
            end
        check(missing == 0 && extra == 0, $sformatf("%s: every column of every stripe read once", case_name),
              $sformatf("%0d missing, %0d repeated", missing, extra));

        short_stripes = 0;
        for (int s = 0; s < stripes; s++)
            if (memory.write_column[s] != (s == error_stripe ? 0 : 191 - pad)) begin
                short_stripes++;
                if (short_stripes <= 4)
                    $display("     stripe %0d written up to column %0d", s, memory.write_column[s] - 1);
            end
        check(short_stripes == 0, $sformatf("%s: application columns written back once, in order", case_name),
              $sformatf("%0d stripes differ", short_stripes));
    endtask

    task automatic check_results();
        logic [31:0] status;

        status = DONE | CORE_READY | (params[9] != 0 ? AXI_ERR : 32'h0);
        expect_register(REG_STATUS, status, $sformatf("%s: STATUS", case_name));
        expect_register(REG_CORRECTED, params[3], $sformatf("%s: CORRECTED", case_name));
        expect_register(REG_FAILED, params[4], $sformatf("%s: FAILED", case_name));
        expect_register(REG_ERR_ADDR, params[10], $sformatf("%s: ERR_ADDR", case_name));

        // read again once the done has been taken in, as the first read may
        // come in the very cycle that it arrives
        expect_register(REG_STATUS, status, $sformatf("%s: STATUS after the counts", case_name));
        check_frame_memory();
        check_traffic();
    endtask

    // clear DONE and see the interrupt fall
    task automatic acknowledge_done();
        apb_write(REG_STATUS, DONE | AXI_ERR);
        apb_cycles(2);
        check(!irq_done, $sformatf("%s: irq_done falls when DONE is cleared", case_name));
    endtask

    // a whole frame from START to the checks
    task automatic run_case(input string name, input int extra_cycles = 0);
        bit loaded;

        load_case(name, loaded);
        if (!loaded) return;
        program_descriptor();
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        expect_register(REG_STATUS, BUSY | CORE_READY, $sformatf("%s: STATUS after START", case_name));
        wait_done(extra_cycles);
        check_start_latency();
        check_results();
        acknowledge_done();
    endtask

    // ------------------------------------------------------------------
    // Service process for the long steps, so that each is compiled once

    localparam int SERVE_LOAD = 1;
    localparam int SERVE_RUN = 2;
    localparam int SERVE_RESULTS = 3;
    localparam int SERVE_PROGRAM = 4;
    localparam int SERVE_PARTIAL = 5;

    bit    service_busy = 1'b0;
    int    service_command = 0;
    string service_case = "";
    int    service_extra = 0;
    bit    case_loaded = 1'b0;

    task automatic serve(input int command, input string name = "", input int extra = 0);
        service_command = command;
        service_case = name;
        service_extra = extra;
        service_busy = 1'b1;
        wait (!service_busy);
    endtask

    initial forever begin
        wait (service_busy);
        case (service_command)
            SERVE_LOAD:    load_case(service_case, case_loaded);
            SERVE_RUN:     run_case(service_case, service_extra);
            SERVE_RESULTS: check_results();
            SERVE_PROGRAM: program_descriptor();
            SERVE_PARTIAL: check_partial_memory();
            default:       fail("unknown service request");
        endcase
        service_busy = 1'b0;
    end

    // ------------------------------------------------------------------
    // Tests

    // last W beats of successive stripes, cycle for cycle, from stripe 2 on
    task automatic check_period();
        int     wrong;
        longint expected;
        longint measured;

        wrong = 0;
        for (int k = 2; k + 1 < stripes; k++) begin
            expected = ((16 * k + 31) * 512) / lanes - ((16 * k + 15) * 512) / lanes;
            measured = memory.last_w_cycle[k + 1] - memory.last_w_cycle[k];
            if (inject == "period" && k == 2) measured++;
            if (measured != expected) begin
                wrong++;
                $display("     stripe %0d to %0d: %0d cycles, %0d expected", k, k + 1, measured, expected);
            end
        end
        check(wrong == 0, $sformatf("%s: stripe write-back period", case_name), $sformatf("%0d stripe intervals off", wrong));
    endtask

    task automatic test_workload();
        longint span;
        longint frame_cycles;

        memory.read_latency = 64;
        serve(SERVE_RUN, "workload");
        if (fail_count > 0) return;
        check_period();

        if (stripes < 11) begin
            fail("workload: fewer than 11 stripes, no row_cycles figure");
            return;
        end
        span = memory.last_w_cycle[10] - memory.last_w_cycle[2];
        frame_cycles = irq_rise_cycle - start_cycle;
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE row_cycles %0d.%02d", span / 128, ((span % 128) * 100 + 64) / 128);
        $display("FIGURE frame_cycles %0d", frame_cycles);
    endtask

    // Whole frames of the larger sizes and of the cases that no listed run
    // holds. A frame of 1024 rows takes over half a million core cycles at one
    // lane, far more than the listed runs may spend, so these stay off the list.
    task automatic test_sizes();
        serve(SERVE_RUN, "sizes_512");
        serve(SERVE_RUN, "sizes_768");
        serve(SERVE_RUN, "sizes_1024_max");
        serve(SERVE_RUN, "sizes_1024");
    endtask

    task automatic test_more_cases();
        serve(SERVE_RUN, "punc63");
        serve(SERVE_RUN, "padding_garbage");
        serve(SERVE_RUN, "small");
        serve(SERVE_RUN, "axi_flag_read_error");
        if (error_stripe >= 0)
            check(memory.write_column[error_stripe] == 0, "axi_flag_read_error: no write-back of the stripe with the read error");
    endtask

    // one whole case, named by +case=NAME, under stress with +stress
    task automatic test_one_case();
        string name;

        name = "";
        if (!$value$plusargs("case=%s", name)) begin
            fail("test case needs +case=NAME");
            return;
        end
        serve(SERVE_LOAD, name);
        if (!case_loaded) return;
        if ($test$plusargs("stress")) stress_memory();
        serve(SERVE_RUN, name, $test$plusargs("stress") ? 4000 + 256 * 40 : 0);
        if (error_stripe >= 0)
            check(memory.write_column[error_stripe] == 0, $sformatf("%s: no write-back of the stripe with the read error", name));
    endtask

    task automatic test_axi_stress();
        serve(SERVE_LOAD, "punc63");
        if (!case_loaded) return;
        stress_memory();
        serve(SERVE_RUN, "punc63", 4000 + 256 * 40);
        check(memory.stall_seen, "punc63: the stalled read was issued");
    endtask

    task automatic test_registers();
        logic [31:0] value;
        bit          slverr;
        logic [11:0] unmapped [0:7];

        unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

        // reset values
        wait_status(CORE_READY, CORE_READY, 50, "CORE_READY after reset");
        expect_register(REG_CTRL, 32'h0, "CTRL after reset");
        expect_register(REG_STATUS, CORE_READY, "STATUS after reset");
        expect_register(REG_FRAME_BASE, 32'h0, "FRAME_BASE after reset");
        expect_register(REG_BITMAP_BASE, 32'h0, "BITMAP_BASE after reset");
        expect_register(REG_GEOMETRY, 32'h0, "GEOMETRY after reset");
        expect_register(REG_CORRECTED, 32'h0, "CORRECTED after reset");
        expect_register(REG_FAILED, 32'h0, "FAILED after reset");
        expect_register(REG_ERR_ADDR, 32'h0, "ERR_ADDR after reset");

        // field widths
        apb_write(REG_FRAME_BASE, 32'hFFFF_FFFF);
        expect_register(REG_FRAME_BASE, 32'hFFFF_FFF0, "FRAME_BASE bits 3:0 read 0");
        apb_write(REG_FRAME_BASE, 32'h1234_5678);
        expect_register(REG_FRAME_BASE, 32'h1234_5670, "FRAME_BASE holds a value");
        apb_write(REG_BITMAP_BASE, 32'hFFFF_FFFF);
        expect_register(REG_BITMAP_BASE, 32'hFFFF_FFF8, "BITMAP_BASE bits 2:0 read 0");
        apb_write(REG_BITMAP_BASE, 32'h8765_4321);
        expect_register(REG_BITMAP_BASE, 32'h8765_4320, "BITMAP_BASE holds a value");
        apb_write(REG_GEOMETRY, 32'hFFFF_FFFF);
        expect_register(REG_GEOMETRY, 32'h003F_BE03, "GEOMETRY fields, PAD limited to 190");
        apb_write(REG_GEOMETRY, 32'h0015_BF02);
        expect_register(REG_GEOMETRY, 32'h0015_BE02, "GEOMETRY PAD 191 written as 190");
        apb_write(REG_GEOMETRY, 32'h002A_BD01);
        expect_register(REG_GEOMETRY, 32'h002A_BD01, "GEOMETRY PAD 189 kept");
        apb_write(REG_CTRL, IRQ_EN);
        expect_register(REG_CTRL, IRQ_EN, "CTRL IRQ_EN set");
        apb_write(REG_CTRL, 32'hFFFF_FFFC);
        expect_register(REG_CTRL, 32'h0, "CTRL IRQ_EN cleared, other bits read 0");
        apb_write(REG_STATUS, 32'hFFFF_FFFF);
        expect_register(REG_STATUS, CORE_READY, "STATUS write of ones changes nothing when idle");

        // read-only registers ignore writes; their PSLVERR is not specified
        apb_transfer(1'b1, REG_CORRECTED, 32'hFFFF_FFFF, value, slverr);
        apb_transfer(1'b1, REG_FAILED, 32'hFFFF_FFFF, value, slverr);
        apb_transfer(1'b1, REG_ERR_ADDR, 32'hFFFF_FFFF, value, slverr);
        expect_register(REG_CORRECTED, 32'h0, "CORRECTED is read-only");
        expect_register(REG_FAILED, 32'h0, "FAILED is read-only");
        expect_register(REG_ERR_ADDR, 32'h0, "ERR_ADDR is read-only");

        // byte address bits 1:0 are ignored
        apb_write(REG_FRAME_BASE | 12'h3, 32'h0BAD_CAF0);
        expect_register(REG_FRAME_BASE, 32'h0BAD_CAF0, "write at FRAME_BASE + 3 lands in FRAME_BASE");
        expect_register(REG_BITMAP_BASE | 12'h2, 32'h8765_4320, "read at BITMAP_BASE + 2");

        // unmapped addresses
        for (int i = 0; i < 8; i++) begin
            apb_write(unmapped[i], 32'hFFFF_FFFF, inject != "pslverr");
            apb_read(unmapped[i], value, 1'b1);
            check(value == 32'h0, $sformatf("unmapped %03x: PSLVERR, reads 0", unmapped[i]), $sformatf("read %08x", value));
        end
        expect_register(REG_CTRL, 32'h0, "CTRL unchanged by unmapped writes");
        expect_register(REG_STATUS, CORE_READY, "STATUS unchanged by unmapped writes");
        expect_register(REG_FRAME_BASE, 32'h0BAD_CAF0, "FRAME_BASE unchanged by unmapped writes");
        expect_register(REG_BITMAP_BASE, 32'h8765_4320, "BITMAP_BASE unchanged by unmapped writes");
        expect_register(REG_GEOMETRY, 32'h002A_BD01, "GEOMETRY unchanged by unmapped writes");

        // START while the core is in reset
        core_rst_n = 1'b0;
        wait_status(CORE_READY, 32'h0, 50, "CORE_READY low during core reset");
        memory.quiet_from = 0;
        apb_write(REG_CTRL, START | IRQ_EN, 1'b1);
        expect_register(REG_CTRL, 32'h0, "START in core reset: the whole CTRL write ignored");
        expect_register(REG_STATUS, 32'h0, "START in core reset: not BUSY");
        core_rst_n = 1'b1;
        wait_status(32'hFF, CORE_READY, 50, "core out of reset, not BUSY, not ABORTED");
        core_cycles(400);
        memory.quiet_from = -1;
        check(memory.reads_accepted == 0 && !memory.first_read_seen, "START in core reset: no frame starts");
    endtask

    // wait for the middle of a write burst of a later stripe, at a falling edge
    task automatic wait_mid_write(input int after_writes);
        int waited;

        waited = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (!(memory.writes_accepted >= after_writes && memory.w_beat == 1) && waited < 100000);
        check(memory.w_beat == 1, $sformatf("reached the middle of write burst %0d", memory.writes_accepted));
    endtask

    task automatic wait_mid_read(input int after_reads);
        int waited;

        waited = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (!(memory.reads_accepted >= after_reads && memory.r_beat == 1) && waited < 100000);
        check(memory.r_beat == 1, $sformatf("reached the middle of read burst %0d", memory.reads_accepted));
    endtask

    // after a core reset that ended a frame: quiet port, ABORTED, no done
    task automatic check_aborted(input string name);
        memory.quiet_from = core_cycle;
        wait_status(32'hFF, ABORTED | CORE_READY, 50, $sformatf("%s: BUSY clear, ABORTED set, CORE_READY", name));
        core_cycles(1000);
        check(!irq_done, $sformatf("%s: no done", name));
        memory.quiet_from = -1;
    endtask

    // A 512-row frame with START and descriptor writes while BUSY, ended by a
    // core reset in a write burst after two stripes; a core reset in a read
    // burst; then the limits case with late refills and the done interrupt.
    task automatic test_core_reset();
        logic [31:0] other;

        serve(SERVE_LOAD, "sizes_512");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        irq_expect = 0;
        expect_register(REG_STATUS, BUSY | CORE_READY, "sizes_512: STATUS after START");
        apb_write(REG_CTRL, START, 1'b1);
        expect_register(REG_CTRL, IRQ_EN, "START while BUSY: the whole CTRL write ignored");
        other = params[0] ^ 32'h0040_0000;
        apb_write(REG_FRAME_BASE, other);
        apb_write(REG_BITMAP_BASE, params[1] ^ 32'h0040_0000);
        apb_write(REG_GEOMETRY, params[2] ^ 32'h0000_0003);
        expect_register(REG_FRAME_BASE, other, "FRAME_BASE written while BUSY");
        expect_register(REG_STATUS, BUSY | CORE_READY, "still BUSY");

        wait_mid_write(2 * (191 - pad) + 5);
        core_reset(16, 0.0);
        check_aborted("core reset in a write burst");
        expect_register(REG_FRAME_BASE, other, "FRAME_BASE kept over a core reset");
        expect_register(REG_CTRL, IRQ_EN, "CTRL kept over a core reset");
        serve(SERVE_PARTIAL);

        serve(SERVE_LOAD, "sizes_512");
        serve(SERVE_PROGRAM);
        start_frame();
        expect_register(REG_STATUS, BUSY | CORE_READY, "START clears ABORTED");
        irq_expect = 0;
        wait_mid_read(300);
        core_reset(16, 0.0);
        check_aborted("core reset in a read burst");
        apb_write(REG_STATUS, ABORTED);
        expect_register(REG_STATUS, CORE_READY, "ABORTED is write-one-to-clear");

        // The refill of each odd stripe from 3 on arrives late, so that its first
        // column is written within a few cycles of the sweep of its first group.
        // At one lane that sweep starts about 6,640 cycles after the first read.
        serve(SERVE_LOAD, "limits");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        memory.refill_stall = inject == "refill" ? 0 : 6634;
        start_frame();
        wait_done(8 * 2000);
        check_start_latency();
        serve(SERVE_RESULTS);
        check(memory.refill_stalls == 7, "limits: refills of stripes 3 to 15 stalled",
              $sformatf("%0d stalled", memory.refill_stalls));
        memory.refill_stall = 0;

        apb_write(REG_CTRL, 32'h0);
        apb_cycles(2);
        check(!irq_done, "irq_done low with IRQ_EN clear and DONE set");
        irq_expect = 2;
        apb_write(REG_CTRL, IRQ_EN);
        apb_cycles(2);
        check(irq_done, "irq_done high again with IRQ_EN set");
        apb_write(REG_STATUS, AXI_ERR | ABORTED | BUSY | CORE_READY);
        apb_cycles(2);
        check(irq_done, "irq_done stays high when other STATUS bits are written");
        expect_register(REG_STATUS, DONE | CORE_READY, "DONE kept by the other W1C bits");
        irq_expect = 0;
        apb_write(REG_STATUS, DONE);
        apb_cycles(2);
        check(!irq_done, "irq_done falls when DONE is cleared");
        expect_register(REG_STATUS, CORE_READY, "DONE cleared");
        expect_register(REG_CORRECTED, params[3], "CORRECTED kept after DONE is cleared");
    endtask

    // APB reset on a frame of 768 rows after two stripes are written back,
    // then a read error case, and after a core reset a flag read error in the
    // second-last stripe
    task automatic test_apb_reset();
        int waited;

        serve(SERVE_LOAD, "sizes_768");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        irq_expect = 0;
        wait_mid_write(2 * (191 - pad) + 5);

        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        memory.quiet_from = core_cycle + 8;
        #(4.0 * apb_period);
        apb_rst_n = 1'b1;
        apb_write(REG_FRAME_BASE, 32'h5555_5550, 1'b0, 1'b1);
        expect_register(REG_FRAME_BASE, 32'h5555_5550, "transfer in the first cycle after the APB reset");

        waited = 0;
        while ((memory.read_outstanding != 0 || memory.write_outstanding != 0 || memory.w_beat != 0
                || memory.write_queue.size() != 0) && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        check(waited < 5000, "APB reset: every outstanding response taken",
              $sformatf("%0d reads, %0d writes outstanding", memory.read_outstanding, memory.write_outstanding));
        core_cycles(1000);
        check(!irq_done, "APB reset: no done");
        expect_register(REG_STATUS, CORE_READY, "APB reset: STATUS reset, no DONE");
        expect_register(REG_CTRL, 32'h0, "APB reset: CTRL reset");
        expect_register(REG_GEOMETRY, 32'h0, "APB reset: GEOMETRY reset");
        memory.quiet_from = -1;
        serve(SERVE_PARTIAL);

        serve(SERVE_LOAD, "axi_read_error");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        wait_done();
        check_start_latency();
        serve(SERVE_RESULTS);
        if (error_stripe >= 0)
            check(memory.write_column[inject == "read_stripe" ? 0 : error_stripe] == 0,
                  "axi_read_error: no write-back of the stripe with the read error");

        // DONE and AXI_ERR clear on their own, and START clears the rest
        apb_write(REG_STATUS, DONE);
        expect_register(REG_STATUS, AXI_ERR | CORE_READY, "DONE cleared alone");
        start_frame();
        expect_register(REG_STATUS, BUSY | CORE_READY, "START clears AXI_ERR");
        expect_register(REG_ERR_ADDR, 32'h0, "START clears ERR_ADDR");
        irq_expect = 0;
        core_reset(16);
        check_aborted("core reset after the error was cleared");

        // a read error in a stripe with no refill behind it
        serve(SERVE_RUN, "axi_late_flag_error");
        if (error_stripe >= 0)
            check(memory.write_column[error_stripe] == 0,
                  "axi_late_flag_error: no write-back of the stripe with the read error");
    endtask

    // both resets at their minimum lengths in a write burst of a 1024-row
    // frame with padding and puncturing at their maxima, the write error case
    // under stress, and a frame with 64 erasures in every row after the last
    // core reset
    task automatic test_both_resets();
        serve(SERVE_LOAD, "sizes_1024_max");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        irq_expect = 0;
        wait_mid_write(2 * (191 - pad) + 1);

        fork
            core_reset(16, 0.0);
            begin
                #(0.2);
                apb_rst_n = 1'b0;
                #(4.0 * apb_period);
                apb_rst_n = 1'b1;
            end
        join
        memory.quiet_from = core_cycle;
        wait_status(32'hFF, CORE_READY, 50, "both resets: STATUS reset, CORE_READY");
        expect_registers_reset("both resets");
        core_cycles(1000);
        check(!irq_done, "both resets: no done");
        memory.quiet_from = -1;
        serve(SERVE_PARTIAL);

        serve(SERVE_LOAD, "axi_write_error");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        stress_memory();
        start_frame();
        wait_done(4000 + 256 * 40);
        check_start_latency();
        serve(SERVE_RESULTS);
        check(memory.stall_seen, "axi_write_error: the stalled read was issued");
        apb_write(REG_STATUS, AXI_ERR);
        expect_register(REG_STATUS, DONE | CORE_READY, "AXI_ERR cleared alone");
        expect_register(REG_ERR_ADDR, params[10], "ERR_ADDR kept until START");

        // results of the last frame cleared by START
        serve(SERVE_LOAD, "axi_write_error");
        start_frame();
        expect_register(REG_STATUS, BUSY | CORE_READY, "START clears DONE");
        expect_register(REG_CORRECTED, 32'h0, "START clears CORRECTED");
        expect_register(REG_FAILED, 32'h0, "START clears FAILED");
        expect_register(REG_ERR_ADDR, 32'h0, "START clears ERR_ADDR");
        irq_expect = 0;
        core_reset(16);
        check_aborted("core reset after the results were cleared");

        // throughput with 64 erasures in every row, on a calm memory
        memory.backpressure = 1'b0;
        memory.read_latency = 64;
        memory.write_latency = 2;
        memory.stall_cycles = 0;
        serve(SERVE_RUN, "erasures_64");
        check_period();
    endtask

    // A reset of either side alone with the block idle after a finished frame,
    // each followed by a frame that must come out right
    task automatic test_idle_resets();
        memory.read_latency = 64;
        serve(SERVE_LOAD, "small");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        wait_done();
        serve(SERVE_RESULTS);

        // core reset alone, DONE still set
        memory.quiet_from = core_cycle;
        core_reset(16);
        wait_status(32'hFF, DONE | CORE_READY, 50, "idle core reset: DONE kept, not BUSY, not ABORTED");
        expect_register(REG_CTRL, IRQ_EN, "idle core reset: CTRL kept");
        expect_register(REG_FRAME_BASE, params[0] & 32'hFFFF_FFF0, "idle core reset: FRAME_BASE kept");
        expect_register(REG_GEOMETRY, geometry_readback, "idle core reset: GEOMETRY kept");
        expect_register(REG_CORRECTED, params[3], "idle core reset: CORRECTED kept");
        expect_register(REG_FAILED, params[4], "idle core reset: FAILED kept");
        core_cycles(300);
        check(irq_done, "idle core reset: irq_done stays high with DONE and IRQ_EN set");
        memory.quiet_from = -1;
        acknowledge_done();
        serve(SERVE_RUN, "workload");

        // APB reset alone
        memory.quiet_from = core_cycle;
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        #(4.0 * apb_period);
        apb_rst_n = 1'b1;
        wait_status(32'hFF, CORE_READY, 50, "idle APB reset: STATUS reset, CORE_READY");
        expect_registers_reset("idle APB reset");
        core_cycles(300);
        check(!irq_done, "idle APB reset: irq_done low");
        memory.quiet_from = -1;
        serve(SERVE_RUN, "small");
    endtask

    // START written after an APB reset while the core still drains the abandoned
    // frame: it is kept, and the next frame launches once the drain is over.
    task automatic test_start_in_drain();
        longint reset_cycle;
        int     waited;
        int     draining;

        serve(SERVE_LOAD, "small");
        if (!case_loaded) return;
        memory.read_latency = 256;
        memory.write_latency = 300;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        irq_expect = 0;
        wait_mid_write(2 * (191 - pad) + 5);

        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        memory.quiet_from = core_cycle + 8;
        reset_cycle = core_cycle;
        #(4.0 * apb_period);
        apb_rst_n = 1'b1;

        // the abandoned frame's last W beats land before the next frame is loaded
        waited = 0;
        while ((memory.w_beat != 0 || memory.write_queue.size() != 0) && waited < 100) begin
            @(posedge core_clk);
            waited++;
        end
        serve(SERVE_LOAD, "workload");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        start_frame();
        draining = memory.read_outstanding + memory.write_outstanding;
        check(draining > 0, "START written while the core still drains",
              "every response was in before the START transfer ended");
        $display("     START %0d core cycles after the APB reset, %0d reads and %0d writes still outstanding",
                 start_cycle - reset_cycle, memory.read_outstanding, memory.write_outstanding);
        expect_register(REG_STATUS, BUSY | CORE_READY, "START during the drain: BUSY");

        waited = 0;
        while ((memory.read_outstanding != 0 || memory.write_outstanding != 0) && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        check(waited < 5000, "drain after the APB reset ends");
        if (inject == "drain") memory.first_read_seen = 1'b1;
        check(!memory.first_read_seen, "no read of the next frame before the drain ends");
        $display("     drain ended %0d core cycles after START", core_cycle - start_cycle);

        // the abandoned frame's responses are no part of the next frame's record
        memory.clear_record();
        memory.quiet_from = -1;
        wait_done();
        check(memory.first_read_seen, "the START kept during the drain launches its frame");
        $display("     first read of the next frame %0d core cycles after START", memory.first_read_cycle - start_cycle);
        serve(SERVE_RESULTS);
        acknowledge_done();
    endtask

    // One data read of stripe 3 is held back so long that its rows start late,
    // but not so long that the next job waits for the refill. Every later stripe
    // must then keep the exact period, shifted by the delay of stripe 3.
    task automatic test_late_rows();
        int     stall;
        int     late;
        int     wrong;
        longint expected;
        longint measured;
        longint shift;

        stall = 6800;
        late = 3;
        void'($value$plusargs("stall=%d", stall));
        serve(SERVE_LOAD, "workload");
        if (!case_loaded) return;
        memory.read_latency = 64;
        memory.stall_addr = params[0] + 32'(16 * late);
        memory.stall_cycles = stall;
        serve(SERVE_RUN, "workload", stall);
        check(memory.stall_seen, $sformatf("late_rows: the read of stripe %0d was held back %0d cycles", late, stall));

        wrong = 0;
        shift = 0;
        for (int k = 2; k + 1 < stripes; k++) begin
            expected = ((16 * k + 31) * 512) / lanes - ((16 * k + 15) * 512) / lanes;
            measured = memory.last_w_cycle[k + 1] - memory.last_w_cycle[k];
            if (inject == "shift" && k == late + 2) measured++;
            if (k + 1 == late) begin
                shift = measured - expected;
            end else if (measured != expected) begin
                wrong++;
                $display("     stripe %0d to %0d: %0d cycles, %0d expected", k, k + 1, measured, expected);
            end
        end
        check(shift > 0, $sformatf("late_rows: rows of stripe %0d start late", late), "the stall moved no row");
        check(wrong == 0, $sformatf("late_rows: every stripe after stripe %0d moved by the same %0d cycles", late, shift),
              $sformatf("%0d stripe intervals off", wrong));
        $display("     rows of stripe %0d and every later row moved by %0d cycles", late, shift);
    endtask

    task automatic test_registers_sweep();
        test_registers();
        start_sweep();
    endtask

    // resets swept over every cycle between the START write and the first read
    task automatic start_sweep();
        int          crossing;
        int          apb_steps;
        int          waited;
        logic [31:0] unused;
        bit          refused;

        serve(SERVE_LOAD, "small");
        if (!case_loaded) return;
        serve(SERVE_PROGRAM);
        apb_write(REG_CTRL, IRQ_EN);
        start_frame();
        irq_expect = 0;
        waited = 0;
        while (!memory.first_read_seen && waited < 1000) begin
            @(posedge core_clk);
            waited++;
        end
        crossing = int'(memory.first_read_cycle - start_cycle);
        check(memory.first_read_seen, $sformatf("crossing from START to the first read: %0d core cycles", crossing));
        check_start_latency();
        core_reset(16);
        check_aborted("core reset after the first read");
        if (!memory.first_read_seen) return;

        // during the START transfer itself the START may be taken or refused,
        // but nothing may run afterwards
        for (int d = 0; d < 10; d++) begin
            apb_write(REG_STATUS, ABORTED);
            memory.clear_record();
            irq_expect = 0;
            fork
                apb_transfer(1'b1, REG_CTRL, START | IRQ_EN, unused, refused);
                begin
                    core_cycles(d);
                    core_reset(16, 0.3);
                end
            join
            memory.quiet_from = core_cycle;
            wait_status(BUSY | DONE | CORE_READY | (refused ? ABORTED : 32'h0), CORE_READY, 50,
                        $sformatf("core reset %0d cycles into the START transfer (%0s): idle", d, refused ? "refused" : "taken"));
            core_cycles(300);
            check(!irq_done, $sformatf("core reset %0d cycles into the START transfer: no done", d));
            memory.quiet_from = -1;
        end

        for (int d = 0; d <= crossing + 2; d++) begin
            memory.clear_record();
            apb_write(REG_CTRL, START | IRQ_EN);
            irq_expect = 0;
            core_cycles(d);
            core_reset(16, 0.3);
            memory.quiet_from = core_cycle;
            wait_status(32'hFF, ABORTED | CORE_READY, 50, $sformatf("core reset %0d cycles after START: aborted", d));
            core_cycles(300);
            check(!irq_done, $sformatf("core reset %0d cycles after START: no done", d));
            memory.quiet_from = -1;
        end

        apb_steps = int'(real'(crossing) * core_period / apb_period) + 2;
        for (int d = 0; d <= apb_steps; d++) begin
            serve(SERVE_PROGRAM);
            apb_write(REG_CTRL, IRQ_EN);
            memory.clear_record();
            apb_write(REG_CTRL, START | IRQ_EN);
            irq_expect = 0;
            apb_cycles(d);
            @(negedge apb_clk);
            memory.quiet_from = core_cycle + 8;
            apb_rst_n = 1'b0;
            #(4.0 * apb_period);
            apb_rst_n = 1'b1;
            waited = 0;
            while ((memory.read_outstanding != 0 || memory.write_outstanding != 0) && waited < 2000) begin
                @(posedge core_clk);
                waited++;
            end
            core_cycles(300);
            wait_status(32'hFF, CORE_READY, 50, $sformatf("APB reset %0d APB cycles after START: idle, no DONE", d));
            check(!irq_done && memory.read_outstanding == 0, $sformatf("APB reset %0d APB cycles after START: drained", d));
            memory.quiet_from = -1;
        end
    endtask

    // ------------------------------------------------------------------
    // Refills meeting the sweep

    bit refills_over = 1'b0;
    int refills_held = 0;

    // first data read of every refill of one half, held back by the same count
    task automatic hold_refills(input int half, input int hold);
        refills_held = 0;
        for (int stripe = half + 2; stripe < stripes; stripe += 2) begin
            memory.stall_addr = params[0] + 32'(16 * stripe);
            memory.stall_cycles = hold;
            memory.stall_seen = 1'b0;
            wait (memory.stall_seen || refills_over);
            if (refills_over) break;
            refills_held++;
        end
        memory.stall_cycles = 0;
    endtask

    // A whole frame whose refills of one half each arrive so late that the
    // refill's column 0 is written in the very cycle in which the sweep of the
    // stripe's first group starts. Once the first of them has made its rows late,
    // the schedule follows the refill, so every later refill of that half meets
    // its sweep the same way.
    task automatic refill_frame(input string name, input int half, input int hold);
        serve(SERVE_LOAD, name);
        if (!case_loaded) return;
        memory.read_latency = 64;
        refills_over = 1'b0;
        fork
            hold_refills(half, hold);
        join_none
        serve(SERVE_RUN, name, (stripes / 2) * 2000);
        refills_over = 1'b1;
        core_cycles(2);
        check(refills_held == stripes / 2 - 1,
              $sformatf("%s: first read of every refill of half %0d held back %0d cycles", name, half, hold),
              $sformatf("%0d of %0d held", refills_held, stripes / 2 - 1));
    endtask

    // With nothing held, the sweep of a refilled stripe's first group starts one
    // stripe period less 1,555 cycles after the refill's column 0 is written, at
    // a read latency of 64 and one to three lanes (frozen RTL, from simulation).
    // Holding the first read that long makes the two fall in one cycle. +stall=N
    // holds it N cycles instead.
    task automatic test_refill_sweep();
        int hold;

        hold = 8192 / lanes - 1555;
        void'($value$plusargs("stall=%d", hold));
        refill_frame("small", 1, hold);
        if (fail_count > 0) return;
        refill_frame("workload", 0, hold);
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("inject=%s", inject));
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("lanes=%d", lanes));
        void'($value$plusargs("seed=%d", seed));
        memory.seed = 32'(seed) * 32'h9E37_79B9;
        if (lanes < 1 || lanes > 3) lanes = 1;
        $display("test %s, core period %0.2f ns, APB period %0.1f ns, lanes %0d, seed %0d",
                 test_name, core_period, apb_period, lanes, seed);

        // power-on: both resets fall before the first clock edge; the APB one ends at a falling edge
        #1.0;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        fork
            begin
                #(16.0 * core_period);
                core_rst_n = 1'b1;
            end
            begin
                apb_cycles(4);
                @(negedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        apb_cycles(1);

        case (test_name)
            "workload":    test_workload();
            "sizes":       test_sizes();
            "axi_stress":  test_axi_stress();
            "more_cases":  test_more_cases();
            "case":        test_one_case();
            "registers":   test_registers_sweep();
            "core_reset":  test_core_reset();
            "apb_reset":   test_apb_reset();
            "both_resets": test_both_resets();
            "idle_resets": test_idle_resets();
            "start_in_drain": test_start_in_drain();
            "late_rows":   test_late_rows();
            "refill_sweep": test_refill_sweep();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
