# Gansu-FEC, scan shift mode

# Clocks
# Both clocks run at 20 MHz while the chains shift.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 50.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
# Test mode: every internal reset follows its port, bypassing the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins lose their 0.04 ns limit in the build's kit, which no cell
# meets at the slow corner. This design-wide limit holds them, and every other net, instead.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get 10% either way at every corner.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# Scan ports
# The tester drives and strobes the chain ends through pads and top-level wiring, which we
# give 40% of the shift period on each side (20 ns), leaving the rest to the chain's own
# first and last stages. scan_en is timed like scan_in, on core_clk.
set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival apb_clk]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# AXI4 master on core_clk, with the functional budgets
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 5.0 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 5.0 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# APB slave and done interrupt on apb_clk, with the functional budgets
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 18.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 18.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 22.0 [get_ports irq_done]
set_output_delay {*}$apb_clock -min 0.0 [get_ports irq_done]

# Clock crossings
# The two clocks stay asynchronous in shift. Functional crossings keep the bound of the
# functional mode; the chains themselves never cross, since each stays in its clock.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Done, counts and error status crossing back, bounded as above.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# scan_en, launched on core_clk, also enables the apb_clk chain. The tester settles it once per
# shift period for both chains, so it gets 40 ns of the 50 ns period from its launch there, in
# place of the 12.5 ns crossing bound, which its tree of thousands of loads cannot meet.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]

# Asynchronous resets
# In test mode the reset ports drive every register's clear directly. The tester holds them
# steady through shift, so bound their spread to half the shift period rather than time them.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
