# Settings of laypnr's timer for the Liberty views (flow/timing_view.tcl)

# Time each input of a gate on its own, as sta does. With joint inputs, laypnr's default,
# inputs of one gate that carry one signal count as switching together, which shortens early
# arcs: at ss on gansu_fec_lp2 an a221oi_1's B1 to Y fall, whose A1 is B1 inverted, took
# 0.122 ns against sta's 0.180, and the view asked 56 ps more hold at m_axi_arready.
set_joint_inputs 0
