# Switch core top level with the STATUS register, built as an ECO on the routed base top
include = "signoff/xbar_core.limits.toml"
design = "build/eco/src/designs/xbar_core.json"

[[mode]]
name = "func"
sdc = ["constraints/xbar_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_core.shift.sdc"]

[[macro]]
name = "xbar_group"
lef = "build/xbar_group/views/xbar_group.lef"
gds = "build/xbar_group/final/xbar_group.gds"
lib = { slow = "build/xbar_group/views/xbar_group_SS.lib", typical = "build/xbar_group/views/xbar_group_TT.lib", fast = "build/xbar_group/views/xbar_group_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

[[goal]]
figure = "period_ns"
max = 0.909
