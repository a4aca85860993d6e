include = ["signoff/gansu_fec_lanes2_lp2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/gansu_fec_common.toml", "signoff/crossings.toml"]
design = "designs/gansu_fec_lanes2_lp2.json"

# A trial layout is judged with -D layout=build/lanes2_lp2/layout_dev/NAME.
[vars]
layout = "build/lanes2_lp2/layout"

[files]
synth = "build/lanes2_lp2/synth/lanes2/gansu_fec.v"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"

# A drop-in replacement of the two-lane grade: the same ports, pins and outline
[frozen]
start = "build/lanes2/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the memory clock gating revision replaces the two-lane grade's layout at the top, so its LEF abstract must match that grade's (specification, Memory clock gating revision)"
