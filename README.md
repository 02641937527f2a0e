# Kassel-XBAR switch core

Kassel-XBAR is the 16-port switch core of our cluster-interconnect switch chip,
built in ASAP7 at 1.1 GHz from release 1.4 (timed at 908 ps from release 1.5).
Each port is a 64 Gb/s link that carries one 64-bit cell per cycle. The core is
an output-buffered switch with input groups: four copies of the hardened
partition `xbar_group` (four ingress ports, a pipelined wrapped-wavefront
arbiter, a 4-to-16 crossbar and sixteen output buffers on 20 SRAMs) sit around
the spine of the top level `xbar_core` (sixteen output schedulers, the read
muxes, the AXI4-Lite register file, the clock divider and the reset chains).
The documents in `doc/` are the *Kassel-XBAR specification*, the *Kassel-XBAR
interface* (ports and registers), the integration notes, the partition's
budgets, the clock report and the design review.

<img src="doc/xbar_core_layout.png" width="300" alt="Routed top level: four partitions around the spine">

Release 1.5 is a new base of the 1.1 GHz grade with spare cell clusters
designed into both levels, and on that base's routed top a STATUS register
added to the register file by a change of metal and vias alone. One
`make signoff THREADS=8` from a clean checkout of commit d1c4ffa (the
Release 1.5 run) rebuilt the partition and the top from the RTL to GDS,
applied the STATUS change to the routed top, and gave SIGNOFF PASS for
`xbar_group`, `xbar_core` (the base top) and `xbar_core_eco` (the top with
the change), with the `period_ns` goal of at most 0.909 and the power goals,
and every check of the project's own passed. The release bars
(`signoff run signoff/NAME.toml --release`) then passed on all three. The
figures below come from that run unless a row says otherwise. A first run
on b06bd5c failed only the own clock report of both tops, on four interface
pairs 21.8 to 24.0 ps apart against 20 ps, and d1c4ffa fixed that (run
record *Release 1.5 run*).

From release 1.6 STATUS is part of the sources. The change of release 1.5,
with its specification, interface, model, RTL and testbench parts, is
applied to them as it stood, so STATUS is now ordinary synthesized logic in
the register file. The top is built, signed off and handed over from the
sources as one configuration, and `make handoff` hands over that top on the
base partition. Release 1.5, with its ECO configuration, patches, gate map
and metal-only stage, is built again from its release commit with
`git checkout e742de4 && make signoff`, and release 1.4 with
`git checkout 0ded8a9 && make signoff`.

## Targets and measured results

| target | limit | release 1.4 | release 1.5 |
|---|---|---|---|
| core clock period | at most 1.0 ns (locked), 909 ps at most for this grade | 909 ps (`axi_clk` 1.818 ns), bench clock 910 ps | 908 ps (`axi_clk` 1.816 ns), bench clock 908 ps |
| power at TT on the workload, partition | at most 80.0 mW | 77.768 mW | 78.114 mW |
| power at TT on the workload, core | at most 330.0 mW | 324.071 mW | 325.430 mW base, 325.372 mW with STATUS |
| power of the top's own cells | at most 13.0 mW (the base aims at 12.98) | 12.999 mW at 910 ps, 13.028 mW at 908 ps | 12.974 mW base, 12.917 mW with STATUS |
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.990; permutation 1.000 | 0.990 (bench run `workload`), 0.991 with STATUS |
| latency without contention | at most 16 cycles | 15, 12 at best | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met | +64.2 / +37.6 ps | +27.6 / +37.6 ps, +37.0 ps with STATUS |
| hold at FF, partition / top, sign-off, both modes | met | +8.6 / +9.8 ps | +8.3 / +1.8 ps, +1.8 ps with STATUS |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF | setup +37.6 ps at SS, hold +8.6 ps at FF | base: setup +22.2 ps at SS, hold +1.7 ps at FF; with STATUS: setup +22.2 ps at SS, hold +1.8 ps at FF |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | flops 533.6 to 564.7 ps, gated SRAM pins 485.2 to 508.1 ps, AXI 541.4 to 543.5 ps | flops 548.3 to 577.7 ps, gated SRAM pins 495.4 to 522.2 ps, AXI 536.9 to 538.2 ps (563.1 to 564.5 ps in shift), spare flops 545.7 to 568.2 ps on `clk` and 538.2 to 538.8 ps on `axi_clk` |
| block mean insertion (the tree's aim) | 545 +-10 ps | 549.8 ps over every register, 547.0 ps over the spine's | 560.2 ps over every register, 561.3 ps over the spine's: missed, see Status |
| port registers | 495 to 595 ps, and within 5% of the period of their mean at every corner (45.4 ps at 908 ps) | 536.2 to 561.1 ps, at most 13.4 ps from their mean at SS and 12.3 ps at FF | 549.1 to 570.6 ps, at most 12.6 ps from their mean at SS and 11.9 ps at FF; spare flops at most 12.3 ps |
| skew within a partition / across the block | 80 ps / 100 ps | 73.5 / 79.5 ps | 79.6 / 82.2 ps |
| interface pairs (design review R6) | at most 20 ps | 18.7 ps | 17.0 ps |
| ingress input and credit output delay | 400 ps | met | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 6.77% partition, 1.29% top, 5.62% block | 6.78% partition, 1.74% top, 5.73% block (port buffers that are delay cells apart: 230 and 1,932) |
| LVT / SLVT | SLVT at most 35% of cells; LVT only where setup needs it | LVT 7.84% / 6.82%, SLVT 0.00% / 0.36% | LVT 1.96% / 3.73% after recovery (7.81% / 4.01% before), SLVT 0.00% / 0.12%, SLVT 0.03% of the block |
| spare cells | 28 clusters in the partition, 16 at the top (4 on `axi_clk`); every register within 30 um of a spare flop of its clock, every logic cell within 30 um of a cluster | none | 448 and 256 cells (58.8 and 33.6 um2); registers 16.5 um / 27.4 um (11.6 um on `axi_clk`), logic 20.2 um / 27.9 um |
| metal-only ECO (STATUS) | no cell added, removed, resized or moved; M6 to M9 and V5 to V8 unchanged | none | 0 / 0 / 0 / 0 cells, 47 nets rerouted, masks M1 to M5 and V1 to V4 (1,493 shapes added and 176 taken out) |
| partition outline | about 1.2 tall to 1 wide, 45% to 49% | 120.096 x 144.180 um (1.20), 47.9% | 120.096 x 144.180 um (1.20), 48.2% |
| channels between partitions | at most 10 um | 2.70 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.326 / 0.903 / 1.229%, VSS 0.374 / 1.061 / 1.436% | VDD 0.412 / 0.851 / 1.263%, VSS 0.395 / 1.066 / 1.461% |
| partition cells | about 21,000 | 15,800 synthesized, 22,358 placed | 15,753 synthesized, 22,867 placed with spares, taps and hold cells |
| top cells | about 15,000 | 17,263 synthesized, 22,954 placed | 18,081 synthesized, 24,151 placed |
| coverage, mutants killed | 90% lines and branches; 85% and 70% | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20, the same with STATUS |

Timing, IR and power figures rest on the typical-only SRAM view with a 10%
derate, and IR and power count each SRAM with its Liberty power and the
specification's allowance, so they are estimates. The run records *Release
1.5 run*, *Spare cell clusters*, *Metal-only ECO: STATUS register* and
*Power of the top at 908 ps* in `runs/` hold the verdict lines, the own
checks, the hand-off checksums and the runs behind each change;
`runs/runs.csv` lists every run.

## Power

Sign-off's power on the uniform full-load `workload` run at the typical
corner, on a 908 ps bench clock, split by `scripts/power_breakdown.py`
(*Kassel-XBAR power baseline*, `doc/power_baseline.rst`, from the Release
1.5 run, against release 1.4 at a 910 ps bench clock, `doc/power_1_4.csv`):

| group | partition 1.4 (mW) | partition 1.5 (mW) | top's own 1.4 (mW) | top's own 1.5 (mW) |
|---|---|---|---|---|
| SRAM clock pins, VOQ and output buffer | 43.4 | 43.4 | | |
| SRAM data pins, leakage and allowance | 26.0 | 26.0 | | |
| clock tree and clock gates | 2.2 | 2.4 | 2.124 | 2.312 |
| registers | 4.0 | 4.1 | 5.085 | 5.098 |
| hold cells | 0.3 | 0.2 | 0.028 | 0.041 |
| data path | 1.5 | 1.6 | 3.997 | 3.933 |
| port buffers, spare cells and the rest | 0.4 | 0.4 | 1.766 | 1.591 |
| all | 77.8 | 78.1 | 13.000 | 12.974 |

The core is the four partitions at their own run's figure and the top's own
cells: 324.071 mW in 1.4 and 325.430 mW in 1.5. At 908 ps the release 1.4
top's own cells drew 13.028 mW. The spare clusters cost little of their own
(5.3 uW at the top), but their gates and flops are sinks of the tree, which
grew by 0.18 mW at the top and 0.26 mW in the partition, and the first
spare base's top drew 13.310 mW. Sizing the top's port buffers (delay cells
where slack allows) and data path cells to their smallest size by slack took
it to 12.947 mW, with the port buffers and the rest 0.18 mW lower than in
1.4. Threshold recovery at TT saved about 0.002 mW
at each level, since leakage there is small. The run record *Power of the
top at 908 ps* gives every attempt, and *Spare cell clusters* the top's
power at each step.

## What changed since release 1.5

- STATUS is in the sources. The specification, interface, model, RTL and
  testbench patches of release 1.5 were applied as they stood, so the
  register file's RTL equals the patched copy that release 1.5 signed off,
  and the locked testbench is the patched bench. `make test-model` runs the
  register map's tests beside the model's, and the register file's unit bench
  holds the same-edge cases of STATUS.
- The ECO configuration, its patches, its gate map and the metal-only stage
  with its scripts and checks left the main line. `make signoff` signs off the
  partition and the top from their sources, and `make handoff` hands over the
  base top with its own sign-off extraction and no masks report.

## What changed in release 1.5

- Both levels are timed at 908 ps, the nearest period whose half is a whole
  picosecond, so every bench run, the workload behind power included, sees a
  clock no slower than the grade's 909 ps. At 910 ps the release 1.4 top's
  own cells had read 12.999 mW and at 908 ps they read 13.028 mW. The spine
  window is 878 ps, and each outside budget gave up one picosecond (439 ps
  out, 549 ps in). The `period_ns` goal stays at most 0.909.
- Spare cell clusters are designed into both levels (specification, *Spare
  cells*): 28 in the partition and 16 at the top, four of them on `axi_clk`
  beside the register file, created, placed and fixed before global placement
  by `flow/common/spares.tcl`. Every register lies within 30 um of a spare
  flop of its own clock and every logic cell within 30 um of a cluster
  (`make spare-distance-LEVEL`). The spare flops shift in the scan chains and
  never clock in `func`. The constraints hold their outputs static there and
  their gates open in `shift`, and a four-state run of the laid-out netlists
  (`make xstate-netlist`) shows that no output depends on them.
- LVT cells off the clock are recovered to RVT where setup allows, at both
  levels, in a stage of their own (`vt`), and the top's data path cells and
  port buffers take their smallest size where slack allows. The register file
  and the AXI ports keep theirs, so that a change there has room.
- STATUS was added to the register file at 0x004 by a metal-only ECO on
  the routed base top (specification, *Metal-only changes*). The ECO
  reconnected 19 spare cells and one clock gate and changed M1 to M5 and V1
  to V4 only. Its own sign-off configuration froze the base layers, ports,
  pins, pin order, outline, clock tree and every layer above M5, and bounded
  cells added, removed, resized and moved at 0. The hand-off carried the
  ECO's top on the base partition, with the list of its masks.
- The top's ECO stage aims each spine register at the partition register
  that it talks to, from an arrival file that the partition's views stage
  writes, instead of at the partition's mean. On the spare base some
  read-data registers of the partition sit 17 ps after its mean, and four
  interface pairs were 21.8 to 24.0 ps apart in the first release run.
- Port buffers that became delay cells are counted apart from the hold
  cells in the shares report, the stage reports and the power page, which
  now compares with release 1.4.
- The design review holds E1 to E5, the findings on the spare-cell and ECO
  plan, and E6 to E9 from the review of the change's netlist and its trials.
  No RTL of the base changed.

## Status

`tb/pending` lists one miss, which no check judges but the table above
gives as a target:

- The block's mean flop insertion is 560.2 ps at SS against the tree's aim
  of 545 +-10 ps (549.8 ps in 1.4). The spare base's partition tree is
  14 ps deeper (its flop mean 251.0 ps in its own timing, 236.6 ps in 1.4),
  and the top's tree stage already lands the spine's boundary registers at
  561.6 ps and the partitions' flops at 557.9 ps. The ECO stage's centring
  found no trunk stage whose removal brings the mean nearer, since the
  finest stage moves it by about 36 ps. The insertion cap, the skews, the
  port registers and the interface pairs pass.

Known weaknesses, none of which fails a check:

- Hold at the top is +1.8 ps in sign-off and +1.7 ps flat at FF (+9.8 and
  +8.6 ps in 1.4), on a scan input between two spine midline registers
  (`midline_data_q[27]` to `midline_data_q[51]`). The ECO stage now delays
  14 spine leaf buffers so that each spine register meets its own partition
  register within the 20 ps of design review R6 (four pairs were 21.8 to
  23.9 ps apart when the spine aimed at the partition's mean), and its hold
  repair keeps a margin of 1 ps only.
- The partition's skew is 79.6 ps against its bar of 80 ps, and its setup
  +27.6 ps (+64.2 ps in 1.4): the spare placement moved its logic, and
  threshold recovery uses setup slack down to a margin of 25 ps.
- The sign-off command counts five mutant survivors, the same as in 1.4 and
  1.5 with STATUS now in the RTL (run record *STATUS in the sources*):
  partition mutant 5 and top mutant 5 (one VOQ clock gate's test
  enable inverted, settled by the per-pin SRAM activity check), top mutant
  23 (one counter gate held open, settled by the spine bench's counter gate
  check), partition mutant 103 and top mutant 94 (settled by the proofs in
  `formal/`).
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench. Scan does not test any gate
  enable, since `test_mode` holds every gate open through a test.
- The four-state run of the netlists judges `scan_out` only after the run
  has drained, because 18 of the 20 chains end on data registers without a
  reset. A spare flop at a chain's end would fail that rule, but no such
  fault was planted.
- Release 1.5's ECO routes needed no antenna fix, and the kit has no
  antenna rules, so the layer jump that the metal-only procedure prescribes
  was never exercised.
- The budgets and clock report name the partition layout d1c4ffa and
  the top layout d1c4ffa, the last commits that changed each level's
  sources.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it needs (pytest and Tk for the `python3` that PATH gives: Debian's packages,
then pip for a Python of its own) and runs `make ci`: the model's tests, the own checks' tests on small good and bad inputs, the arbiter replay
against the model, the spine's unit benches, the SRAM activity check of the
workload (`make sram-activity`), the testbench with coverage and
mutants at the top level and where the partition stands in it, synthesis, placement, the
floorplan and scan check and the spare distance check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. Beside these it runs the
proofs in `formal/` (`make formal`). It ends with a line `N passed, N failed`.

`make signoff` rebuilds the partition and the top to GDS, runs the whole
sign-off command on both base configurations in `signoff/`, then the project's
own checks (`make own-checks`: flat timing, clock report, shares, outline,
IR split, the partition views' corner order; `make spare-distance-xbar_group`, `make spare-distance-xbar_core`,
`make scan-shift-xbar_group`, `make scan-shift-xbar_core`,
`make xstate`, `make xstate-netlist`, `make sram-activity`) and the power breakdown (`make power-baseline`).
`make hold-paths-xbar_core` sorts the top's hold cells by endpoint, and
`make path-classes` times both levels flat at SS and gives the worst setup
path of each class and the spine interface split of each copy.
Other targets: `make model` (reference model figures), `make synth-LEVEL`,
`make place-LEVEL`, `make final-LEVEL`, `make views-xbar_group`,
`make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, budgets and clock report
in `build/handoff/` with a checksum manifest),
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
draw the pictures, ImageMagick converts the spare cell pictures, Verilator
runs the testbench under the sign-off command, SymbiYosys with Yices runs the
proofs in `formal/`, and the ASAP7 platform of OpenROAD-flow-scripts
is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, memory models, models of the kit cells the RTL uses |
| `model/` | Python reference model of the cell path |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, and the layout checks in `flow/checks/` |
| `formal/` | proofs that the argued mutant survivors change no port |
| `tools/` | tool recipes, synthesis script, equivalence jobs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, budgets, clock report, power baseline, design review |
| `runs/` | run table and records |
| `tests/` | unit benches, test inputs (`tests/cases/`), sign-off fault patches (`tests/faults/`) |
