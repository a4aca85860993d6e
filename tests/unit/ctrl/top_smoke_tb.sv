// Smoke bench of the whole decoder: one 256-row frame through APB and AXI
`timescale 1ns/1ps
module top_smoke_tb #(
    parameter LANES = 2
);

    localparam ROWS = 256;
    localparam [31:0] FRAME_BASE = 32'h1000_0000;
    localparam [31:0] BITMAP_BASE = 32'h2000_0000;

    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg apb_rst_n = 1'b0;
    always #6.25 core_clk = ~core_clk;
    always #20 apb_clk = ~apb_clk;

    wire [31:0] araddr;
    wire [7:0]  arlen;
    wire [2:0]  arsize;
    wire [1:0]  arburst;
    wire        arvalid;
    wire        arready = 1'b1;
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
    wire        awready = 1'b1;
    wire [63:0] wdata;
    wire [7:0]  wstrb;
    wire        wlast;
    wire        wvalid;
    wire        wready = 1'b1;
    reg  [1:0]  bresp = 2'd0;
    reg         bvalid = 1'b0;
    wire        bready;

    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq_done;
    wire [7:0]  scan_out;

    gansu_fec #(
        .LANES (LANES)
    ) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .m_axi_araddr  (araddr),
        .m_axi_arlen   (arlen),
        .m_axi_arsize  (arsize),
        .m_axi_arburst (arburst),
        .m_axi_arvalid (arvalid),
        .m_axi_arready (arready),
        .m_axi_rdata   (rdata),
        .m_axi_rresp   (rresp),
        .m_axi_rlast   (rlast),
        .m_axi_rvalid  (rvalid),
        .m_axi_rready  (rready),
        .m_axi_awaddr  (awaddr),
        .m_axi_awlen   (awlen),
        .m_axi_awsize  (awsize),
        .m_axi_awburst (awburst),
        .m_axi_awvalid (awvalid),
        .m_axi_awready (awready),
        .m_axi_wdata   (wdata),
        .m_axi_wstrb   (wstrb),
        .m_axi_wlast   (wlast),
        .m_axi_wvalid  (wvalid),
        .m_axi_wready  (wready),
        .m_axi_bresp   (bresp),
        .m_axi_bvalid  (bvalid),
        .m_axi_bready  (bready),
        .apb_psel      (psel),
        .apb_penable   (penable),
        .apb_pwrite    (pwrite),
        .apb_paddr     (paddr),
        .apb_pwdata    (pwdata),
        .apb_prdata    (prdata),
        .apb_pready    (pready),
        .apb_pslverr   (pslverr),
        .irq_done      (irq_done),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge core_clk)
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

    // Frame: all zero but column 254 (parity) of every third row, which
    // holds 0x01. Each such row decodes as corrected with one error in a
    // parity column, so write-back returns the frame unchanged.
    function [7:0] frame_byte(input integer row, input integer col);
        frame_byte = (col == 254 && row % 3 == 0) ? 8'h01 : 8'h00;
    endfunction

    function [63:0] frame_beat(input [31:0] address);
        integer i;
        integer offset;
        for (i = 0; i < 8; i = i + 1) begin
            offset = address - FRAME_BASE + i;
            frame_beat[8*i +: 8] = frame_byte(offset % ROWS, offset / ROWS);
        end
    endfunction

    // ------------------------------------------------------------------
    // memory: fixed read latency, always ready

    localparam READ_LATENCY = 64;
    localparam WRITE_LATENCY = 8;

    reg [31:0] ar_addr_q [$];
    reg [7:0]  ar_len_q [$];
    integer    ar_time_q [$];
    integer    r_beat = 0;
    reg [31:0] aw_addr_q [$];
    integer    b_time_q [$];
    integer    w_beat = 0;
    integer    w_stripe;
    integer    last_w [0:15];
    integer    first_ar = -1;
    integer    rd_out = 0;
    integer    rd_out_max = 0;
    integer    write_bursts = 0;
    realtime   last_b_time = 0.0;
    realtime   irq_time = 0.0;

    always @(posedge core_clk) begin
        if (arvalid & arready) begin
            ar_addr_q.push_back(araddr);
            ar_len_q.push_back(arlen);
            ar_time_q.push_back(cycle + READ_LATENCY);
            rd_out = rd_out + 1;
            if (rd_out > rd_out_max)
                rd_out_max = rd_out;
            if (first_ar < 0)
                first_ar = cycle;
        end
        if (rvalid & rready) begin
            if (rlast) begin
                void'(ar_addr_q.pop_front());
                void'(ar_len_q.pop_front());
                void'(ar_time_q.pop_front());
                rd_out = rd_out - 1;
                r_beat = 0;
            end else begin
                r_beat = r_beat + 1;
            end
        end
        if (ar_addr_q.size() != 0 && ar_time_q[0] <= cycle) begin
            rvalid <= 1'b1;
            rlast <= (r_beat == ar_len_q[0]);
            if (ar_addr_q[0] >= BITMAP_BASE)
                rdata <= 64'd0;
            else
                rdata <= frame_beat(ar_addr_q[0] + 8 * r_beat);
        end else begin
            rvalid <= 1'b0;
            rlast <= 1'b0;
        end

        if (awvalid & awready) begin
            aw_addr_q.push_back(awaddr);
            write_bursts = write_bursts + 1;
        end
        if (wvalid & wready) begin
            check("write-back data", wdata, frame_beat(aw_addr_q[0] + 8 * w_beat));
            check("wlast", wlast, w_beat == 1);
            if (w_beat == 1) begin
                w_stripe = ((aw_addr_q[0] - FRAME_BASE) % ROWS) / 16;
                last_w[w_stripe] = cycle;
                void'(aw_addr_q.pop_front());
                b_time_q.push_back(cycle + WRITE_LATENCY);
                w_beat = 0;
            end else begin
                w_beat = 1;
            end
        end
        if (bvalid & bready) begin
            void'(b_time_q.pop_front());
            last_b_time = $realtime;
        end
        bvalid <= (b_time_q.size() != 0 && b_time_q[0] <= cycle);
    end

    // ------------------------------------------------------------------
    // APB

    reg [31:0] read_value;

    task apb(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge apb_clk);
            #1;
            psel = 1'b1;
            pwrite = write;
            paddr = address;
            pwdata = data;
            @(posedge apb_clk);
            #1;
            penable = 1'b1;
            #30;
            while (pready !== 1'b1) begin
                @(posedge apb_clk);
                #30;
            end
            read_value = prdata;
            check("pslverr", pslverr, 1'b0);
            @(posedge apb_clk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    integer k;
    integer start_cycle;
    integer waited;
    integer period;
    integer expected_corrected;

    initial begin
        for (k = 0; k < 16; k = k + 1)
            last_w[k] = 0;
        #100;
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        repeat (6) @(posedge apb_clk);

        apb(1'b1, 12'h008, FRAME_BASE);
        apb(1'b1, 12'h00c, BITMAP_BASE);
        apb(1'b1, 12'h010, 32'h0000_0000);
        apb(1'b0, 12'h004, 32'd0);
        check("CORE_READY", read_value, 32'h10);
        apb(1'b1, 12'h000, 32'h0000_0003);
        start_cycle = cycle;

        waited = 0;
        while (irq_done !== 1'b1 && waited < 200000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        check("irq_done", irq_done, 1'b1);
        irq_time = $realtime;
        $display("irq_done %0.1f ns after the last write response", irq_time - last_b_time);
        $display("frame took %0d core cycles, first read %0d cycles after START", cycle - start_cycle, first_ar - start_cycle);
        check("first read within 40 cycles", (first_ar - start_cycle) < 40, 1'b1);

        apb(1'b0, 12'h004, 32'd0);
        check("STATUS at done", read_value, 32'h12);
        expected_corrected = (ROWS + 2) / 3;
        apb(1'b0, 12'h014, 32'd0);
        check("CORRECTED", read_value, expected_corrected);
        apb(1'b0, 12'h018, 32'd0);
        check("FAILED", read_value, 32'd0);
        check("write bursts", write_bursts, 16 * 191);
        check("read limit", rd_out_max <= 32, 1'b1);

        for (k = 2; k < 15; k = k + 1) begin
            period = ((16 * k + 31) * 512) / LANES - ((16 * k + 15) * 512) / LANES;
            check("stripe period", last_w[k + 1] - last_w[k], period);
        end
        for (k = 0; k < 16; k = k + 1)
            $display("stripe %0d last W beat at cycle %0d", k, last_w[k] - start_cycle);

        $display("top smoke: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $error("top smoke bench failed");
        else
            $display("1 passed, 0 failed");
        $finish;
    end

endmodule
