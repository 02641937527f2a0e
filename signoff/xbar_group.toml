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

# Port budgets of the partition, derived from the top's in the specification's timing budgets.

# ingress links: the top's 400 ps plus its port buffer and channel wire
[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# spine interface, register to register across the boundary; the minimum budgets carry the
# hold margin of the clock distribution plan (OCV of the deeper tree, pair skew, the spine flop's
# hold), less the least delay of the top's read mux and wire at the fast corner
[[timing.port]]
name = ["rd_data*", "buf_wr*", "ing_accept*"]
modes = ["func"]
output_ns = [-0.027, 0.439]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rd_en*", "port_enable*"]
modes = ["func"]
input_ns = [0.012, 0.549]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset, scan and test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM clock check: a second write clock edge in the low phase of clk, which changes no port, and
# write clock edges dropped in cycles that write an output buffer
[[fault]]
patch = "tests/faults/sram_clock_low_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_clock_dropped.patch"
fails = "bench"

# Power recovery: the 40 SRAM clock pins are gated by their own enables (141.633 mW in release 1.2,
# when every pin ran freely)
[[goal]]
figure = "power_mw"
max = 80.0

# Speed grade of 1.1 GHz (909 ps at most): both levels close at 908 ps, the nearest period whose
# half is a whole picosecond, so the bench clock runs no slower than the grade. The
# specification's limits keep the longest period at 1.0 ns.
[[goal]]
figure = "period_ns"
max = 0.909
