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

<img src="doc/xbar_core_layout.png" width="300" alt="Routed top level: four partitions around the spine">

The design is **not signed off**. Both levels have been taken to GDS. The
partition's whole sign-off run ends SIGNOFF OPEN, with one class of miss
listed in `signoff/pending`; the top level's first whole run fails, and its
misses and those of the project's own checks are listed there too (see
Status). The RTL is frozen at commit 2ade214.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.991 | bench run `workload`, partition sign-off run on the layout of 1e9e995 (`runs/signoff.csv`) |
| latency without contention | at most 16 cycles | 15 (12 at best) | bench run `latency`, same run |
| permutation load | 1.0 cells per port per cycle | 1.0 | bench run `permutation`, reference model |
| setup at SS, partition | met | +36.7 ps | partition sign-off run on the layout of 1e9e995, `runs/partition_to_gds.rst` |
| hold at FF, partition | met | +5.0 ps | same run (1e9e995) |
| setup at SS, top level | met | -22.7 ps (8 ingress endpoints) | top's first whole sign-off run on the layout of ebea950, `runs/top_to_gds.rst` |
| hold at FF, top level | met | -3.7 ps (10 ingress endpoints) | same run (ebea950) |
| flat timing across both levels, SS and FF | met | setup +15.3 ps at SS, hold -13.9 ps at FF | `make flat-timing` on the layouts of 1e9e995 and ebea950 |
| clock insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | 447 to 555 ps, AXI 544 to 547 ps | `make clock-report` |
| port registers | 495 to 595 ps | 497.3 to 555.1 ps | `make clock-report` |
| skew within a partition | at most 80 ps | 67.2 ps (SRAM pins included) | `make clock-report` |
| skew across the block | at most 100 ps | 108.3 ps | `make clock-report` |
| interface pair skew (design review R6) | at most 20 ps | 56.1 ps | `make clock-report` |
| hold buffers | under 10% of cell area | 6.72% partition, 2.05% top, 5.88% block | `make shares` |
| SLVT share | at most 35% of cells | 0% | `make shares` |
| partition outline | about 1.2 tall to 1 wide | 120.096 x 144.180 um (1.20) | partition floorplan |
| partition utilization | 47% | 53.0% over the rows, 48.0% over the core | `make outline-check`, sign-off placement |
| channels between partitions | at most 10 um | 2.70 um | `make outline-check` |
| static IR drop per rail | 1.0% partition, 2.0% top, 3% in all | partition 0.67% (VDD), top 2.21% (VDD), sum 2.88% | sign-off `ir`, `make ir-split` |
| partition cells | about 21,000 | 16,779 synthesized, 26,679 routed with taps, ties and hold cells | `runs/first_synthesis.rst` |
| top cells | about 15,000 | 16,912 synthesized | `make synth-xbar_core` |

Every timing figure rests on the typical-only SRAM view with a 10% derate,
so it is an estimate. The own checks (`make clock-report`, `shares`, `outline-check`, `ir-split`)
ran on the layouts of 1e9e995 (partition) and ebea950 (top); their output
is in `runs/own_checks_first.rst`.

## Status

Every miss stands in `signoff/pending` with its figure and cause:

- The partition's whole sign-off run ends SIGNOFF OPEN. Its only miss is the
  slew on 20 pins of the `scan_en` buffer tree (374 ps against 320 ps at SS).
- The top's first whole run fails on the ingress inputs, which reach the
  partitions' pins with no port buffer and miss setup by 22.7 ps at SS and
  hold by 3.7 ps at FF, on the top grid's 2.21% drop against its 2.0%
  share, on its record, and on its levels item, because the partition's GDS
  was written again by the corrected merge after the partition's own run. Its structure and
  crossing findings have since been described in its configuration.
- The clock report shows the partitions' boundary registers about 40 ps
  ahead of their spine partners, which breaks the 20 ps pair budget and the
  100 ps block skew, and flat timing misses hold on the ingress inputs at FF.
- The partition's utilization is 53% as the sign-off command counts it,
  because its VOQ SRAM column stands outside the rows.

The next work is a floorplan with a strip of rows along the block's outer
edges for the ingress port buffers, ingress budgets that carry the top's
clock derates, later partition clock pins, and a denser top grid at the
south end of the spine.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs pytest and runs `make ci`: the model's tests, the arbiter replay
against the model, the spine's unit benches, the testbench with coverage and
mutants at the top level and where the partition stands in it, synthesis, placement and the
floorplan and scan check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off command on
each and then the project's own checks (`make own-checks`: flat timing, clock
report, shares, outline, IR split; `make scan-shift-LEVEL`; `make xstate`).
Other targets: `make model` (reference model figures), `make synth-LEVEL`,
`make place-LEVEL`, `make final-LEVEL`, `make views-xbar_group`,
`make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/`),
`make arbiter-replay`, `make bench-LEVEL`. Build results go to `build/`, which
is best made a link to a cache folder outside the checkout; after a new
checkout beside a kept build folder, `make restore-dates` dates the sources by
their commits so that only changed stages are redone.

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
