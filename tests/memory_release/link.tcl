# Links one netlist against the technology, the cells and the released memory views.
set kit $::env(KIT_DIR)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/lef/*.lef] { read_lef $lef }

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $kit/lib/*.lib] { read_liberty $lib }

read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "linked [llength [get_cells *]] instances"
