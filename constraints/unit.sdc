# A unit synthesized alone, within the core_clk budget of the whole design
#
# Every input is timed, the clear too: with its inputs untimed a unit kept most enables
# as multiplexers. scan_en is held low as in the functional mode.

create_clock -name core_clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_case_analysis 0 [get_ports -quiet scan_en]

# Unit ports: about half the period on either side, the AXI ports at their own budget
set_input_delay -clock core_clk 6.0 [all_inputs -no_clocks]
set_output_delay -clock core_clk 6.0 [all_outputs]
set_input_delay -clock core_clk 5.0 [get_ports -quiet m_axi_* -filter "direction == input"]
set_output_delay -clock core_clk 5.0 [get_ports -quiet m_axi_* -filter "direction == output"]
