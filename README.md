# Kassel-XBAR switch core

Kassel-XBAR is the 16-port switch core of our cluster-interconnect switch chip,
built in ASAP7 at 1.0 GHz. Each port is a 64 Gb/s link that carries one 64-bit
cell per cycle. The core is an output-buffered switch with input groups: four
copies of the hardened partition `xbar_group` (four ingress ports, a pipelined
wrapped-wavefront arbiter, a 4-to-16 crossbar and sixteen output buffers on
20 SRAMs) sit around the spine of the top level `xbar_core` (sixteen output
schedulers, the read muxes, the AXI4-Lite register file, the clock divider and
the reset chains). The specification is `doc/specification.rst`, and the ports
and registers are in `doc/interface.rst`.

<img src="doc/xbar_core_layout.png" width="300" alt="Placed top level: four partitions around the spine">

The design is **not signed off**. It has been placed at both levels, and the
partition has been through a first clock tree and routing. The whole sign-off
command has not yet passed at either level (see Status).

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.991 | bench run `workload` (sign-off bench, commit 256340d) |
| latency without contention | at most 16 cycles | 15 (12 at best) | bench run `latency` (commit 256340d) |
| permutation load | 1.0 cells per port per cycle | 1.0 | reference model and bench run `permutation` |
| setup at SS, partition, placed | no worse than -50 ps at this stage | +70.4 ps | `runs/` placement at commit 256340d |
| setup at SS, top's own paths, placed | no worse than -50 ps at this stage | +3.6 ps | `runs/top_place_reset_bypass.rst` |
| partition outline | about 1.2 tall to 1 wide | 120.096 x 144.180 um (1.20) | partition placement |
| partition utilization | 47% | 46.5% placed | partition placement |
| channels between partitions | at most 10 um | 2.70 um | top floorplan |
| SLVT share | at most 35% of cells | 0% (synthesis) | `make synth-LEVEL` |
| partition cells | about 21,000 | 16,779 synthesized, 23,302 placed with taps and ties | `runs/first_synthesis.rst` |
| top cells | about 15,000 | 17,089 synthesized | `runs/first_synthesis.rst` |
| clock insertion, window, skew | 595 ps cap, port registers 495-595 ps, skew 80/100 ps | not measured yet | |
| hold buffers | under 10% of cell area | not measured yet | |
| static IR drop | 1.0% partition, 2.0% top | not measured yet | |
| flat timing at SS and FF, both modes | met | not run yet | |

Every timing figure rests on the typical-only SRAM view with a 10% derate,
so it is an estimate until the memories have proper corner views.

## Status

Open items stand in `signoff/pending` with their figures. What is open now:

- Clock trees, routing, GDS and the whole sign-off run of the top level.
- The partition's routed database and its whole sign-off run.
- The project's own scripts for flat timing, the clock report, the hold-cell
  and SLVT shares, the IR split, the scan shift simulation and the four-state
  simulation.
- Coverage (from RTL freeze on). The RTL is not frozen.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs pytest and runs `make ci`: the model's tests, the arbiter replay
against the model, the spine's unit benches, the testbench with mutants at the
top level and where the partition stands in it, synthesis, placement and the
floorplan and scan check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. It ends with a line
`N passed, N failed`.

Other targets: `make model` (reference model figures), `make synth-LEVEL`,
`make place-LEVEL`, `make views-xbar_group`, `make arbiter-replay`,
`make bench-LEVEL`. Build results go to `build/`, which is best made a link to a
cache folder outside the checkout.

## Tools

The project needs the `signoff` command, which is the sign-off of this block;
only SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence checking are run through the files in `tools/`,
whose `README.rst` names the tools, their versions and the step each one runs.
The flow scripts in `flow/` are plain OpenROAD commands. KLayout and OpenROAD
draw the pictures, Verilator runs the testbench under the sign-off command, and
the ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, memory models, models of the kit cells the RTL uses |
| `model/` | Python reference model of the cell path |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage |
| `tools/` | tool recipes, synthesis script, equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/` | unit benches, test inputs (`tests/cases/`) |
