../../../rtl/fec_gf_mul.v
../../../rtl/fec_gf_inv.v
../../../rtl/fec_clock_gate.v
../../../rtl/fec_bm.v
../../../rtl/fec_chien_forney.v
../../../rtl/fec_lane.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.v
tb_lane.sv
