// AXI handshake trace of gansu_fec, one "axi" line per handshake, for comparing two RTL versions
`timescale 1ns/1ps

module axi_trace_monitor (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic [31:0] m_axi_araddr,
    input logic [7:0]  m_axi_arlen,
    input logic [2:0]  m_axi_arsize,
    input logic [1:0]  m_axi_arburst,
    input logic        m_axi_arvalid,
    input logic        m_axi_arready,
    input logic [63:0] m_axi_rdata,
    input logic [1:0]  m_axi_rresp,
    input logic        m_axi_rlast,
    input logic        m_axi_rvalid,
    input logic        m_axi_rready,
    input logic [31:0] m_axi_awaddr,
    input logic [7:0]  m_axi_awlen,
    input logic [2:0]  m_axi_awsize,
    input logic [1:0]  m_axi_awburst,
    input logic        m_axi_awvalid,
    input logic        m_axi_awready,
    input logic [63:0] m_axi_wdata,
    input logic [7:0]  m_axi_wstrb,
    input logic        m_axi_wlast,
    input logic        m_axi_wvalid,
    input logic        m_axi_wready,
    input logic [1:0]  m_axi_bresp,
    input logic        m_axi_bvalid,
    input logic        m_axi_bready
);

    // cycle counts the core_clk rising edges before this one, as the bench's core cycle does
    longint cycle = 0;

    // A handshake counts only while ARESETn is released, as the slave sees it.
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (m_axi_arvalid && m_axi_arready)
                $display("axi %0d AR addr=%08x len=%0d size=%0d burst=%0d", cycle, m_axi_araddr, m_axi_arlen,
                         m_axi_arsize, m_axi_arburst);
            if (m_axi_rvalid && m_axi_rready)
                $display("axi %0d R data=%016x resp=%0d last=%0d", cycle, m_axi_rdata, m_axi_rresp, m_axi_rlast);
            if (m_axi_awvalid && m_axi_awready)
                $display("axi %0d AW addr=%08x len=%0d size=%0d burst=%0d", cycle, m_axi_awaddr, m_axi_awlen,
                         m_axi_awsize, m_axi_awburst);
            if (m_axi_wvalid && m_axi_wready)
                $display("axi %0d W data=%016x strb=%02x last=%0d", cycle, m_axi_wdata, m_axi_wstrb, m_axi_wlast);
            if (m_axi_bvalid && m_axi_bready)
                $display("axi %0d B resp=%0d", cycle, m_axi_bresp);
        end
        cycle <= cycle + 1;
    end

endmodule


bind gansu_fec axi_trace_monitor u_axi_trace (.*);
