# Libraries, layout views and register rules shared by the synthesis runs

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views $::env(MACRO_VIEWS_DIR)
set_thread_count $::env(THREADS)

# Libraries, macros last. The SRAM views are the run-time copies that the layout reads too.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# Layout views, so the wire estimate comes from the technology and not a wire load model
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cells/lef/sky130_fd_sc_hd.lef
read_lef -library $views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $views/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Cells kept out
# Probe and low-power cells have no place in one supply domain. Flops with an enable pin
# become sedfxtp under scan, which costs twice the plain scan flop's delay, and scan flops
# and latches are left to the scan step, except the instantiated clock gates.
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# Registers as written: the sign-off comparison pairs them by name, one to one,
# so none may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
