// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    logic       core_clk = 1'b0;
    logic       apb_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire [31:0] m_axi_araddr, m_axi_awaddr, apb_prdata;
    wire [63:0] m_axi_wdata;
    wire [7:0]  m_axi_arlen, m_axi_awlen, m_axi_wstrb;
    wire [2:0]  m_axi_arsize, m_axi_awsize;
    wire [1:0]  m_axi_arburst, m_axi_awburst;
    wire        m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready;
    wire        apb_pready, apb_pslverr, irq_done;

    // Resets stay released: in test mode they reach the flops directly.
    gansu_fec dut (
        .core_clk (core_clk), .core_rst_n (1'b1), .apb_clk (apb_clk), .apb_rst_n (1'b1),
        .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen), .m_axi_arsize (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst), .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (1'b0),
        .m_axi_rdata (64'h0), .m_axi_rresp (2'b00), .m_axi_rlast (1'b0), .m_axi_rvalid (1'b0),
        .m_axi_rready (m_axi_rready), .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
        .m_axi_awsize (m_axi_awsize), .m_axi_awburst (m_axi_awburst), .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (1'b0), .m_axi_wdata (m_axi_wdata), .m_axi_wstrb (m_axi_wstrb),
        .m_axi_wlast (m_axi_wlast), .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (1'b0),
        .m_axi_bresp (2'b00), .m_axi_bvalid (1'b0), .m_axi_bready (m_axi_bready),
        .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'h0),
        .apb_pwdata (32'h0), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
        .apb_pslverr (apb_pslverr), .irq_done (irq_done),
        .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Both clocks at 20 MHz, in phase: each chain lies in one domain.
    always #25 core_clk = !core_clk;
    always #25 apb_clk = !apb_clk;

    int length [8];
    int seed = 1;
    int errors = 0;
    int checked [8];
    bit pattern [8][$];

    initial begin
        int cycles;
        int last;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        cycles = 0;
        for (int n = 0; n < 8; n++) begin
            length[n] = 0;
            checked[n] = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n]) || length[n] <= 0)
                $fatal(1, "scan shift: no length for chain %0d", n);
            // one bit more for every flop and 64 beyond, all of them flushed out again
            for (int i = 0; i < length[n] + 64; i++) pattern[n].push_back($urandom % 2);
            if (2 * length[n] + 64 > cycles) cycles = 2 * length[n] + 64;
        end

        // Drive at falling edges, compare just before rising edges. After t rising
        // edges, chain n shows the bit that went in at edge t - length.
        for (int t = 0; t < cycles; t++) begin
            @(negedge core_clk);
            for (int n = 0; n < 8; n++) begin
                last = t - length[n];
                if (last >= 0 && last < pattern[n].size()) begin
                    checked[n]++;
                    if (scan_out[n] !== pattern[n][last]) begin
                        errors++;
                        if (errors <= 20)
                            $error("scan shift: chain %0d, bit %0d out after %0d edges is %b, %b expected",
                                   n, last, t, scan_out[n], pattern[n][last]);
                    end
                end
                scan_in[n] = t < pattern[n].size() ? pattern[n][t] : 1'b0;
            end
        end

        for (int n = 0; n < 8; n++) begin
            $display("scan shift: chain %0d, %0d flops, %0d bits compared", n, length[n], checked[n]);
            if (checked[n] != pattern[n].size()) errors++;
        end
        if (errors != 0)
            $fatal(1, "scan shift: FAIL, %0d wrong bits", errors);
        $display("scan shift: PASS");
        $finish;
    end

endmodule
