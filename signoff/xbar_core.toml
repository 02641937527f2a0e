# Switch core top level: implementation side of the sign-off configuration
include = ["signoff/xbar_core.limits.toml", "signoff/xbar_core.common.toml"]
design = "designs/xbar_core.json"

[files]
synth = "build/xbar_core/synth/xbar_core.v"
def = "build/xbar_core/final/xbar_core.def"
gds = "build/xbar_core/final/xbar_core.gds"
