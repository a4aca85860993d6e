include = ["signoff/gansu_fec_lanes2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/gansu_fec_common.toml", "signoff/crossings_frozen.toml"]
design = "designs/gansu_fec_lanes2.json"

# A trial layout is judged with -D layout=build/lanes2/layout_dev/NAME.
[vars]
layout = "build/lanes2/layout"

[files]
synth = "build/synth/lanes2/gansu_fec.v"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"
