# Switch core top level after the PORT_ENABLE reset change, built as an ECO on the release layout
include = ["signoff/xbar_core.limits.toml", "signoff/xbar_core.common.toml"]
design = "build/eco/src/designs/xbar_core.json"

[files]
synth = "build/xbar_core_eco/synth/xbar_core.v"
def = "build/xbar_core_eco/final/xbar_core.def"
gds = "build/xbar_core_eco/final/xbar_core.gds"
