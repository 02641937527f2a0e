# Switch core top level after the PORT_ENABLE reset change, built as an ECO on the release layout
include = ["signoff/xbar_core.limits.toml", "signoff/xbar_core.common.toml"]
design = "build/eco/src/designs/xbar_core.json"

[files]
synth = "build/xbar_core_eco/synth/xbar_core.v"
def = "build/xbar_core_eco/final/xbar_core.def"
gds = "build/xbar_core_eco/final/xbar_core.gds"

# The ECO starts from the base top's routed database. Its gates change the next state of the 32
# PORT_ENABLE registers, so the netlist, the logic and the base layers are not kept.
[frozen]
start = "build/xbar_core/final/xbar_core.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO: 32 gates and 2 reset buffers are added in place of fillers, and no other cell moves"

# ECO size
# The patch changes the reset value of 32 registers, the 16 PORT_ENABLE bits and their clk-domain
# copy. Each takes one 2-input AND in front of its data pin, and each group of 16 one buffer of the
# synchronized AXI reset: 34 cells, no cell removed, resized or moved. The rerouted nets are the
# 32 old next-state nets, which now end at the gates, the 32 gate outputs, the 2 group resets and
# the reset net that feeds the two buffers: 67.
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 67
