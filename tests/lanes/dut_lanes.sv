// Lane count of the top-level bench's DUT, and the frame figures of runs that print none
`timescale 1ns/1ps

`ifndef DUT_LANES
`define DUT_LANES 1
`endif

module dut_lanes;

    defparam gansu_fec_tb.dut.LANES = `DUT_LANES;

    // Only +test=workload prints figures of its own, so for every other test
    // they are taken here from the same bench variables that it uses.
    final begin
        longint span;

        $display("FIGURE dut_lanes %0d", gansu_fec_tb.dut.LANES);
        $display("FIGURE rows %0d", gansu_fec_tb.rows);
        if (gansu_fec_tb.test_name != "workload") begin
            span = gansu_fec_tb.memory.last_w_cycle[10] - gansu_fec_tb.memory.last_w_cycle[2];
            $display("FIGURE lanes %0d", gansu_fec_tb.lanes);
            $display("FIGURE row_cycles %0d.%02d", span / 128, ((span % 128) * 100 + 64) / 128);
            $display("FIGURE frame_cycles %0d", gansu_fec_tb.irq_rise_cycle - gansu_fec_tb.start_cycle);
        end
    end

endmodule
