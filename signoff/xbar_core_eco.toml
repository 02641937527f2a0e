# Switch core top level with the STATUS register, made by metal and via changes on the routed base top
include = ["signoff/xbar_core.limits.toml", "signoff/xbar_core.common.toml"]
design = "build/eco/src/designs/xbar_core.json"

[files]
synth = "build/xbar_core_eco/synth/xbar_core.v"
def = "build/xbar_core_eco/final/xbar_core.def"
gds = "build/xbar_core_eco/final/xbar_core.gds"

# The change starts from the base top's routed layout and only reconnects spare cells and their
# ties, so every cell, the fill, the ports and pins, the outline and the clock tree stay as they
# were, and every layer above M5 keeps its shapes.
[frozen]
start = "build/xbar_core/final/xbar_core.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: spare cells of the base are rewired on M1 to M5 and V1 to V4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
