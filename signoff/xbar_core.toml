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

# The AXI output gate is cleared by the pin at once and opens on the first axi_clk edge after the
# AXI registers' synchronous reset is released, so its release comes from the synchronized chain.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_axi_output_gate.data_out"]
modes = ["func"]
reason = "asynchronous clear of the AXI output gate; the gate's data input is the synchronized AXI reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through asynchronous-assert, synchronous-release chains"

# In shift both reset pins reach every register through the test-mode reset bypass, and the scan
# muxes' functional inputs are live once scan_en is timed as an input. The tester holds both pins
# high while the chains shift and changes them only between shift sessions.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test-mode reset bypass; both pins are held high while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and PORT_ENABLE, the only writable register, has 16 bits, so the upper write data and strobes are not read"

# Power recovery: four partitions with gated SRAM clocks and the top's own cells (579.419 mW in
# release 1.2)
[[goal]]
figure = "power_mw"
max = 330.0

# The top's own cells alone, so that a rise there cannot hide behind the partitions' saving
# (12.888 mW in release 1.2)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

# SRAM activity check: a clock gate held open, which changes no port and passes the testbench. The
# VOQ read gate adds only 0.001 edges per cycle, so it also holds the check to no margin.
[[fault]]
name = "sram_gate_open"
patch = "tests/faults/sram_gate_open.patch"
command = "make sram-activity"
says = "output buffer write: 1.000 edges exceed"

[[fault]]
name = "sram_voq_gate_open"
patch = "tests/faults/sram_voq_gate_open.patch"
command = "make sram-activity"
says = "VOQ read: 1.000 edges exceed 0.999 accesses"

# One VOQ SRAM's gates held open in every partition copy, which leaves the summary lines as they are.
# Group 0's write pin is accessed in every cycle of the window, so only the cycles after it show.
[[fault]]
name = "sram_one_gate_open"
patch = "tests/faults/sram_one_gate_open.patch"
command = "make sram-activity"
says = "u_group0.u_ingress3.u_voq_sram wclk: 398 edges exceed 2 accesses after the window"

# The top's mutant 23 as a fault: one cell counter's upper-bits gate held open. The carry still loads
# the upper bits, so no port changes, and only the counter gate check of the spine bench sees it.
[[fault]]
name = "counter_gate_open"
patch = "tests/faults/counter_gate_open.patch"
command = "make test-spine"
says = "ING_CELLS[2] clock gate:"

# Speed grade of 1.1 GHz (909 ps at most): both levels close at 908 ps, the nearest period whose
# half is a whole picosecond, so the bench clock runs no slower than the grade. The
# specification's limits keep the longest period at 1.0 ns.
[[goal]]
figure = "period_ns"
max = 0.909
