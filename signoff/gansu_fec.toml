include = ["signoff/gansu_fec.limits.toml", "signoff/power_sources.toml", "signoff/gansu_fec_common.toml", "signoff/crossings_frozen.toml"]
design = "design.json"

# A trial layout is judged with -D layout=build/layout_dev/NAME.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/gansu_fec.v"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"
