// Four-state check: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module four_state_tb;

    logic core_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic apb_rst_n = 1'b0;

    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic        m_axi_arvalid;
    logic        m_axi_arready = 1'b0;
    logic [63:0] m_axi_rdata = '0;
    logic [1:0]  m_axi_rresp = '0;
    logic        m_axi_rlast = 1'b0;
    logic        m_axi_rvalid = 1'b0;
    logic        m_axi_rready;
    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic [2:0]  m_axi_awsize;
    logic [1:0]  m_axi_awburst;
    logic        m_axi_awvalid;
    logic        m_axi_awready = 1'b0;
    logic [63:0] m_axi_wdata;
    logic [7:0]  m_axi_wstrb;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready = 1'b0;
    logic [1:0]  m_axi_bresp = '0;
    logic        m_axi_bvalid = 1'b0;
    logic        m_axi_bready;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq_done;
    logic [7:0]  scan_out;

    gansu_fec dut (.*, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00));

    int     core_cycles = 120000;
    int     seed = 1;
    string  unknown_input = "";
    bit     checking = 1'b0;
    int     unknown_count = 0;
    longint core_checked = 0;
    longint apb_checked = 0;
    int     reads = 0;
    int     writes = 0;
    int     done_rises = 0;

    always #6.25 core_clk = !core_clk;

    initial begin
        #3.7;
        forever #20 apb_clk = !apb_clk;
    end

    // Inputs
    // Memory side: random handshake timing, data and rare error responses. Read
    // and write responses follow the bursts taken, as AXI4 requires, so that
    // frames go on to their write-back.
    int read_beats [$];
    int write_bursts = 0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_beats.delete();
            write_bursts = 0;
        end else begin
            if (m_axi_rvalid && m_axi_rready === 1'b1 && read_beats.size() != 0) begin
                if (read_beats[0] == 0) void'(read_beats.pop_front());
                else read_beats[0]--;
            end
            if (m_axi_bvalid && m_axi_bready === 1'b1 && write_bursts != 0) write_bursts--;
            if (m_axi_arvalid === 1'b1 && m_axi_arready) read_beats.push_back(int'(m_axi_arlen));
            if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) write_bursts++;
        end
    end

    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            m_axi_rvalid <= 1'b0;
            m_axi_bvalid <= 1'b0;
        end else begin
            m_axi_arready <= $urandom;
            m_axi_awready <= $urandom;
            m_axi_wready <= $urandom;
            m_axi_rresp <= ($urandom % 1024 == 0) ? 2'b10 : 2'b00;
            m_axi_bresp <= ($urandom % 1024 == 0) ? 2'b10 : 2'b00;
            if (!(m_axi_rvalid && !m_axi_rready)) begin
                m_axi_rvalid <= read_beats.size() != 0 && $urandom % 4 != 0;
                m_axi_rlast <= read_beats.size() != 0 && read_beats[0] == 0;
                m_axi_rdata <= {$urandom, $urandom};
            end
            if (!(m_axi_bvalid && !m_axi_bready))
                m_axi_bvalid <= write_bursts != 0 && $urandom % 4 != 0;
        end
    end

    // APB side: random transfers to the register window, START written often
    always @(negedge apb_clk) begin
        if (!apb_psel || (apb_penable && apb_pready)) begin
            apb_psel <= $urandom % 4 != 0;
            apb_penable <= 1'b0;
            apb_pwrite <= $urandom;
            apb_paddr <= ($urandom % 10) << 2;
            apb_pwdata <= ($urandom % 2) ? 32'h3 : $urandom;
        end else begin
            apb_penable <= 1'b1;
        end
        if (unknown_input == "psel") apb_psel <= 1'bx;
    end

    // Resets
    // Both at the start, a long stretch for whole stripes, then each reset alone
    // and both together at random points.
    task automatic pulse_core_reset(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input int cycles);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (cycles) @(negedge apb_clk);
        apb_rst_n = 1'b1;
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", core_cycles));
        void'($value$plusargs("unknown_input=%s", unknown_input));
        void'($urandom(seed));

        fork
            begin
                repeat (20) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (5) @(negedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        checking = 1'b1;

        repeat (core_cycles / 2) @(posedge core_clk);
        repeat (3) begin
            repeat (core_cycles / 24 + $urandom % 2000) @(posedge core_clk);
            pulse_core_reset(16 + $urandom % 8);
            repeat (core_cycles / 24 + $urandom % 2000) @(posedge core_clk);
            pulse_apb_reset(4 + $urandom % 4);
            repeat (core_cycles / 24 + $urandom % 2000) @(posedge core_clk);
            fork
                pulse_core_reset(16);
                pulse_apb_reset(5);
            join
        end
        while (core_checked < core_cycles) @(posedge core_clk);

        $display("four-state: %0d core and %0d APB cycles checked, %0d reads, %0d writes, %0d done interrupts",
                 core_checked, apb_checked, reads, writes, done_rises);
        $display("four-state: %0d unknown control outputs", unknown_count);
        if (unknown_count != 0 || reads == 0 || writes == 0)
            $fatal(1, "four-state: FAIL");
        $display("four-state: PASS");
        $finish;
    end

    // Checks
    task automatic report(input string name, input logic value);
        unknown_count++;
        if (unknown_count <= 20)
            $error("four-state: %s is %b at %0t", name, value, $time);
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            core_checked++;
            if (m_axi_arvalid === 1'b1 && m_axi_arready) reads++;
            if (m_axi_awvalid === 1'b1 && m_axi_awready) writes++;
            if ($isunknown(m_axi_arvalid)) report("m_axi_arvalid", m_axi_arvalid);
            if ($isunknown(m_axi_rready)) report("m_axi_rready", m_axi_rready);
            if ($isunknown(m_axi_awvalid)) report("m_axi_awvalid", m_axi_awvalid);
            if ($isunknown(m_axi_wvalid)) report("m_axi_wvalid", m_axi_wvalid);
            if ($isunknown(m_axi_bready)) report("m_axi_bready", m_axi_bready);
        end
    end

    always @(posedge apb_clk) begin
        if (checking) begin
            apb_checked++;
            if (irq_done === 1'b1 && $past(irq_done) === 1'b0) done_rises++;
            if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
            if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
            if ($isunknown(irq_done)) report("irq_done", irq_done);
        end
    end

endmodule
