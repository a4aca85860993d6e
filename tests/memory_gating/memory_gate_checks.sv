// Memory clock gate checks, bound into both memory wrappers
`timescale 1ns/1ps

package memory_gate_check;

    longint bank_edges = 0;
    longint bank_accesses = 0;
    longint bank_idle = 0;
    longint flag_edges = 0;
    longint flag_accesses = 0;
    longint flag_idle = 0;
    longint spare_toggles = 0;
    int     bank_wrappers = 0;
    int     flag_wrappers = 0;
    int     failures = 0;
    bit     reported = 1'b0;

    // Each failure is an $error, which fails the run in either simulator. Past
    // twenty only the count goes on.
    function automatic void fail(input string message, input string scope, input longint cycle);
        failures++;
        if (failures <= 20) $error("memory gate check: %s (%s, core cycle %0d)", message, scope, cycle);
    endfunction

endpackage


// The macro pins are sampled at the falling edge, half a cycle before the rising edge
// that latches them, and the gated clock's rising edges are counted in between. Sampling
// at the rising edge itself would race the gate cell, which sits behind clk, against
// the port registers' update. After an edge, the macro model's own input registers must
// hold the access sampled at the falling edge.
module memory_gate_monitor #(
    parameter bit FLAG = 1'b0,
    parameter int ACCESS_BITS = 1
) (
    input logic                   clk,
    input logic                   rst_n,
    input logic                   scan_en,
    input logic                   macro_clk,
    input logic                   spare_clk,
    input logic                   select_n,
    input logic [ACCESS_BITS-1:0] access,
    input logic                   latched_select_n,
    input logic [ACCESS_BITS-1:0] latched_access
);
    import memory_gate_check::*;

    string                  kind = FLAG ? "flag" : "bank";
    string                  scope;
    longint                 cycles = 0;
    int                     edges = 0;
    bit                     armed = 1'b0;
    logic                   due_select_n;
    logic [ACCESS_BITS-1:0] due_access;

    initial begin
        scope = $sformatf("%m");
        if (FLAG) flag_wrappers++;
        else bank_wrappers++;
    end

    always @(posedge macro_clk) edges++;

    always @(spare_clk) begin
        if ($time > 0) begin
            spare_toggles++;
            fail($sformatf("clk1 moved to %b", spare_clk), scope, cycles);
        end
    end

    always @(negedge clk) begin
        bit functional;

        cycles++;
        functional = rst_n === 1'b1 && scan_en === 1'b0;

        // the rising edge since the last falling edge
        if (armed && functional) begin
            if (due_select_n === 1'b0) begin
                if (edges != 1)
                    fail($sformatf("%s access due, %0d rising edges at clk0", kind, edges), scope, cycles);
                else if (latched_select_n !== 1'b0 || latched_access !== due_access)
                    fail($sformatf("%s macro latched select %b and %h where select 0 and %h were due",
                                   kind, latched_select_n, latched_access, due_access), scope, cycles);
                if (FLAG) flag_accesses++;
                else bank_accesses++;
            end else begin
                if (edges != 0)
                    fail($sformatf("%0d rising edges at clk0 of an idle %s macro (csb0 %b)", edges, kind, due_select_n),
                         scope, cycles);
                if (FLAG) flag_idle++;
                else bank_idle++;
            end
            if (FLAG) flag_edges += edges;
            else bank_edges += edges;
        end

        // the access that the next rising edge latches
        armed = functional;
        due_select_n = select_n;
        due_access = access;
        edges = 0;
    end

    final begin
        string banks;
        string flags;

        if (!reported) begin
            reported = 1'b1;
            banks = $sformatf("banks (%0d wrappers) %0d clock edges, %0d accesses checked, %0d idle cycles",
                              bank_wrappers, bank_edges, bank_accesses, bank_idle);
            flags = $sformatf("flags (%0d wrapper) %0d clock edges, %0d accesses checked, %0d idle cycles",
                              flag_wrappers, flag_edges, flag_accesses, flag_idle);
            $display("memory gate checks: %s; %s; %0d clk1 toggles", banks, flags, spare_toggles);
            if (bank_wrappers == 0 || flag_wrappers == 0)
                $error("memory gate check: a wrapper kind has no checker bound");
            if (failures > 20) $error("memory gate check: %0d failures in all", failures);
        end
    end

endmodule


bind fec_sram_256x32 memory_gate_monitor #(.FLAG(1'b0), .ACCESS_BITS(45)) u_gate_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .macro_clk        (u_macro.clk0),
    .spare_clk        (u_macro.clk1),
    .select_n         (u_macro.csb0),
    .access           ({u_macro.web0, u_macro.wmask0, u_macro.addr0, u_macro.din0}),
    .latched_select_n (u_macro.csb0_reg),
    .latched_access   ({u_macro.web0_reg, u_macro.wmask0_reg, u_macro.addr0_reg, u_macro.din0_reg})
);

bind fec_sram_1024x8 memory_gate_monitor #(.FLAG(1'b1), .ACCESS_BITS(20)) u_gate_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .macro_clk        (u_macro.clk0),
    .spare_clk        (u_macro.clk1),
    .select_n         (u_macro.csb0),
    .access           ({u_macro.web0, u_macro.wmask0, u_macro.addr0, u_macro.din0}),
    .latched_select_n (u_macro.csb0_reg),
    .latched_access   ({u_macro.web0_reg, u_macro.wmask0_reg, u_macro.addr0_reg, u_macro.din0_reg})
);
