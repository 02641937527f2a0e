# Switch core top level: implementation side of the sign-off configuration
include = "signoff/xbar_core.limits.toml"
design = "designs/xbar_core.json"

[files]
synth = "build/xbar_core/synth/xbar_core.v"
def = "build/xbar_core/final/xbar_core.def"
gds = "build/xbar_core/final/xbar_core.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through asynchronous-assert, synchronous-release chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
