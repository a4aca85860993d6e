include = ["signoff/gansu_fec_lp2.limits.toml", "signoff/power_sources.toml", "signoff/gansu_fec_common.toml", "signoff/crossings.toml"]
design = "designs/gansu_fec_lp2.json"

# A trial layout is judged with -D layout=build/lp2/layout_dev/NAME.
[vars]
layout = "build/lp2/layout"

[files]
synth = "build/lp2/synth/lanes1/gansu_fec.v"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"

# A drop-in replacement of the one-lane grade: the same ports, pins and outline
[frozen]
start = "build/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the one-lane memory clock gating revision replaces the one-lane hand-off at the top, so its LEF abstract must match that of the one-lane grade, whose pins every one-lane ECO kept (specification, One-lane memory clock gating revision)"
