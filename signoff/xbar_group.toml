# Input group partition: implementation side of the sign-off configuration
include = "signoff/xbar_group.limits.toml"
design = "designs/xbar_group.json"

[files]
synth = "build/xbar_group/synth/xbar_group.v"
def = "build/xbar_group/final/xbar_group.def"
gds = "build/xbar_group/final/xbar_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_group.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
