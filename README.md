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

Release 1.8 makes the RTL simulation take the edges that `clk` and
`axi_clk` share as the silicon does, takes an unused module out of the
design files, and corrects the interface and the specification where they
disagreed with the design (the AXI write path, two partition timings and the
reset delays). The synthesized netlists of both levels are those of release
1.7, so its layouts are too. One `make signoff THREADS=8` from a clean
checkout of commit b653dae (the Release 1.8 run) rebuilt both levels from
the RTL to GDS and gave SIGNOFF PASS for `xbar_group` and `xbar_core` with
every goal, and every check of the project's own passed. The release bars
(`signoff run signoff/NAME.toml --release`) then passed on both. The figures
below come from that run and equal those of the Release 1.7 run on 323c0e2,
which recovered the partition's standard-cell area at its cause and shrank
the outline to 118.368 x 141.480 um (16,747 um2) and the die to 305.424 x
290.520 um (88,731.8 um2).

One target of the plan is missed and listed in `tb/pending`: the routed
trial of the outline reads 48.25% (the release 48.26%) against the 48%
asked of it, because the outline was kept at the specification's 16,800 um2
rather than widened. Release 1.7 is built again from its release commit
with `git checkout 323c0e2 && make signoff`, release 1.6 with
`git checkout 49e90eb && make signoff`, release 1.5 with
`git checkout e742de4 && make signoff` and release 1.4 with
`git checkout 0ded8a9 && make signoff`.

## Targets and measured results

| target | limit | release 1.6 | releases 1.7 and 1.8 |
|---|---|---|---|
| core clock period | at most 1.0 ns (locked), 909 ps at most for this grade | 908 ps (`axi_clk` 1.816 ns), bench clock 908 ps | 908 ps (`axi_clk` 1.816 ns), bench clock 908 ps |
| power at TT on the workload, partition | at most 80.0 mW | 77.920 mW | 77.538 mW |
| power at TT on the workload, core | at most 330.0 mW | 324.613 mW | 322.810 mW |
| power of the top's own cells | at most 13.0 mW (the base aims at 12.98) | 12.934 mW | 12.656 mW |
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.991 (bench run `workload`) | 0.991 (bench run `workload`) |
| latency without contention | at most 16 cycles | 15, 12 at best (bench run `latency`) | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met; at least +20 ps from release 1.6 | +36.4 / +30.7 ps | +41.1 / +21.9 ps |
| hold at FF, partition / top, sign-off, both modes | met; at least +5 ps from release 1.6 | +11.2 / +10.5 ps | +7.5 / +7.3 ps |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF; setup +20 ps and hold +5 ps from release 1.6 | setup +29.0 ps at SS, hold +10.5 ps at FF | setup +20.1 ps at SS, hold +7.3 ps at FF |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | flops 529.8 to 558.5 ps, gated SRAM pins 486.4 to 502.5 ps, AXI 541.4 to 543.8 ps (543.7 to 546.1 ps in shift), spare flops 523.4 to 555.2 ps on `clk` and 541.4 to 541.9 ps on `axi_clk` | partition flops and SRAM pins 480.0 to 554.3 ps, spine flops 518.9 to 557.8 ps, AXI 537.2 to 539.1 ps in func |
| block mean insertion (the tree's aim) | 545 +-10 ps; 545 +-5 ps from release 1.6 | 544.5 ps over every register, 546.4 ps over the spine's | 544.2 ps over every register, 547.9 ps over the spine's |
| port registers | 495 to 595 ps, and within 5% of the period of their mean at every corner (45.4 ps at 908 ps) | 532.0 to 555.6 ps, at most 14.1 ps from their mean at SS and 10.2 ps at FF; spare flops at most 22.6 ps | at most 11.9 ps from their mean at SS and 17.0 ps at FF; spare flops at most 26.6 ps |
| partition boundary registers (`rd_data`, `buf_wr`, `ing_accept`, `rd_en`, `port_enable`) | within 10 ps of the partition's flop mean, each copy, SS and FF (release 1.6) | -5.7 to +6.2 ps at SS, -5.7 to +8.1 ps at FF | -5.4 to +6.9 ps at SS, -5.4 to +4.7 ps at FF |
| skew within a partition / across the block | 80 ps / 100 ps; 76 / 90 ps from release 1.6 | 63.7 / 72.1 ps | 71.6 / 77.8 ps |
| interface pairs (design review R6) | at most 20 ps | 11.7 ps at SS, 9.6 ps at FF, per instance | 17.8 ps at SS, 15.7 ps at FF, per instance |
| ingress input and credit output delay | 400 ps | met at the top, partition budgets 446/456 ps with the top's derates | met at the top, partition budgets 446/456 ps with the top's derates; hold minimums count the top's port buffer |
| hold buffers | under 10% of cell area | 8.60% partition, 1.34% top, 7.13% block (port buffers that are delay cells apart: 237 and 1,949) | 1.41% partition (39.8 um2), 1.06% top, 1.33% block (port buffers that are delay cells apart: 6 and 1,849) |
| LVT / SLVT | SLVT at most 35% of cells; LVT only where setup needs it | LVT 1.81% / 5.75% after recovery, SLVT 0.17% / 0.49%, SLVT 0.23% of the block | LVT 3.76% / 6.20% after recovery, SLVT 0.27% / 0.91%, SLVT 0.42% of the block |
| spare cells | 28 clusters in the partition, 16 at the top (4 on `axi_clk`); every register within 30 um of a spare flop of its clock, every logic cell within 30 um of a cluster | 448 and 256 cells, every one unused; registers 16.5 um / 27.6 um (24.8 um on `axi_clk`), logic 20.2 um / 28.4 um | 448 and 256 cells, every one unused; registers 18.1 um / 27.3 um (18.9 um on `axi_clk`), logic 19.9 um / 28.0 um |
| partition outline | at most 16,800 um2 (locked), about 1.2 tall to 1 wide, 45% to 49%, at most 48% on a routed trial (release 1.7) | 120.096 x 144.180 um = 17,315 um2 (1.20), 48.7% | 118.368 x 141.480 um = 16,747 um2 (1.195), 48.26%; the routed trial 48.25% against 48% (listed in `tb/pending`) |
| die | at most 88,900 um2 (locked) | 308.880 x 295.380 um = 91,237 um2 | 305.424 x 290.520 um = 88,731.8 um2 |
| channels between partitions | at most 10 um | 2.70 um | 3.24 um, each column's origins 144.72 um (67 steps of 2.16 um) apart |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.325 / 0.934 / 1.259%, VSS 0.325 / 1.063 / 1.389% | VDD 0.393 / 1.112 / 1.506%, VSS 0.410 / 0.997 / 1.408% |
| partition cells | about 21,000 | 15,753 synthesized, 24,086 placed with spares, taps and hold cells | 15,018 synthesized, 18,363 placed with spares, taps and hold cells; 2,944.1 um2 of cells and taps |
| top cells | about 15,000 | 17,226 synthesized (STATUS in the sources), 23,423 placed | 16,315 synthesized, 22,901 placed |
| coverage, mutants killed | 90% lines and branches; 85% and 70% | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 |

Timing, IR and power figures rest on the typical-only SRAM view with a 10%
derate, and IR and power count each SRAM with its Liberty power and the
specification's allowance, so they are estimates. The run records *Release
1.8 run*, *Release 1.7 run*, *Area recovery of release 1.7*, *Release 1.6
run*, *Clock and hold margins of release 1.6*, *Release 1.5 run* and *Spare
cell clusters* in `runs/` hold the verdict lines, the own checks, the
hand-off checksums and the runs behind each change; `runs/runs.csv` lists
every run.

## Power

Sign-off's power on the uniform full-load `workload` run at the typical
corner, on a 908 ps bench clock, split by `scripts/power_breakdown.py`
(*Kassel-XBAR power baseline*, `doc/power_baseline.rst`, from the Release
1.8 run, whose figures equal the Release 1.7 run's, against the Release 1.6
run's page, `doc/power_1_6.csv`):

| group | partition 1.6 (mW) | partition 1.7 (mW) | top's own 1.6 (mW) | top's own 1.7 (mW) |
|---|---|---|---|---|
| SRAM clock pins, VOQ and output buffer | 43.180 | 43.180 | | |
| SRAM data pins, leakage and allowance | 25.982 | 25.921 | | |
| clock tree and clock gates | 2.462 | 2.283 | 2.383 | 2.314 |
| registers | 4.050 | 4.057 | 5.076 | 5.078 |
| hold cells | 0.336 | 0.072 | 0.023 | 0.025 |
| data path | 1.488 | 1.584 | 3.876 | 3.623 |
| port buffers, spare cells and the rest | 0.424 | 0.443 | 1.576 | 1.616 |
| all | 77.920 | 77.538 | 12.934 | 12.656 |

The core is the four partitions at their own run's figure and the top's own
cells: 324.613 mW in 1.6 and 322.810 mW in 1.7. The partition's hold cells
fell from about 4,230 to 450 and draw 0.26 mW less, and its tree of 290 buffers
(337 in 1.6) 0.18 mW less. The run record *Area recovery of release 1.7*
gives the power of each lever's trial.

## What changed in release 1.8

- The divide-by-two register that gives `axi_clk` takes a blocking
  assignment, so in simulation `axi_clk` rises before the other `clk`
  registers of its edge update, and an `axi_clk` register takes the value
  that a `clk` register held before the shared edge, as in silicon
  (specification, *Register file*). Before, every RTL run saw the
  `clk` registers' new values there: a counter read whose AR handshake
  ended at an increment edge returned the incremented count, and the AXI
  chain's release reached the register file one `axi_clk` edge early. The
  register is the same, so both synthesized netlists are byte for byte
  those of release 1.7. The unit bench of the reset chains and the register
  file reads a counter with its increment one edge before, at and one edge
  after the edge that ends the AR handshake, and fails on the earlier RTL.
- The unused two-flop synchronizer module left `rtl/` and both design
  files.
- The interface and the specification now say what the design does, with
  no change of the RTL, the model or the testbench:
  - A write executes at the end of the first cycle in which both holding
    registers are full and no earlier response is pending or that response
    is taken, so a second write can be taken while the first response
    waits.
  - `ing_accept` pulses in cycle t+2 for a cell taken in cycle t.
  - The partition's `ingK_ready` is high from the cycle after the first
    cycle with `core_rst_n` high.
  - Reset delays count from the cycle in which the pin changes, and
    `axi_clk_out` starts again 5 `clk` cycles after the first pin rises.
  - The first pick after a core reset starts from group 0.
  - A counter read returns the count from before an increment at its AR
    handshake edge.

## What changed in release 1.7

Release 1.7 is about area. The die follows from the partition's outline,
which follows from the partition's standard cells and taps, so the work
took those back at their cause and then shrank the outline and the die
(specification, *Area recovery* and *Partition size*; run record *Area
recovery of release 1.7*).

- `make area-breakdown` splits each level's final layout by class, with
  synthesized logic by the unit that it feeds and hold cells by the
  endpoint that they pad, and `make hold-profile` gives the partition's
  hold slack by endpoint kind against the 6 ps target, with its scan hops.
  `make test-checks` shows both failing on bad inputs.
- Synthesis runs at its highest effort, which took the partition's mapped
  area from 7,021.9 to 6,974.6 um2 with the clock met.
- Each SRAM takes one tie cell for its 64 write-mask pins, in place of one a
  pin (56 um2 less), and the scan enable clusters hold about 32 flops.
- The partition's hold repair runs on global routes and routed wires only,
  and both levels' repair adds cells only where an endpoint is under its
  margin (`tools/pnr_hooks.tcl`). The ECO stages aim at 8 ps, because
  detailed routing of their cells takes about 2 ps back. The partition's
  stages read the SDC again once the parasitics are in, as sign-off does.
- The partition's scan chains are reordered along the built clock tree, so
  a scan input takes its data from a flop of its own leaf or of one that
  arrives no earlier.
- The partition's hold budgets at the spine interface and the ingress ports
  count the least delay of the top's read mux and port buffers (15 ps at
  FF and 30 ps at SS, against 16.3 to 17.6 ps and 33.6 to 37.0 ps
  measured), so the partition no longer pads for delay that the top has.
- The partition's leaf trim takes every leaf more than 3 ps off the flop
  mean, so that the interface pairs hold 20 ps on the new outline.
- The partition outline is 118.368 x 141.480 um (16,747 um2, four VOQ slots
  of 129 rows), and the die 305.424 x 290.520 um (88,731 um2), with a
  3.24 um channel so that each column's two partition origins stand a
  whole number of 2.16 um steps apart. The outline check holds that rule
  and its test shows it failing on a 2.70 um channel.
- The design review holds A1 to A8, the findings on the area plan, each
  with the run or test that covers it.
- Tried and dropped: power recovery as a take-back of repair's sizes
  (2 um2), ingress registers aimed 4 ps early (no gain), and the
  partition's clock buffers downsized after the tree, which saved 17 um2 on
  the old outline but on the new one delayed the flop mean and took the
  block skew to 102.2 ps.

## What changed in release 1.6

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
- The partition's spare clock gates come off the clock while its tree is
  built, so the tree builder sees release 1.4's 4,086 sinks, and go back on
  the input of a leaf buffer near the flop mean afterwards, where no other
  clock gate feeds the leaf (design review B2). A two-level threshold-flavor
  trim of the leaves and the buffers above them holds the boundary
  registers within 10 ps of the flop mean at SS and FF. The partition's
  mean flop latency fell from 251.0 to 225.6 ps, and its skew from 79.6 to
  63.7 ps. The views stage reports the clock and port arrivals at FF as well
  as SS, each corner in a session of its own.
- The own clock report holds each partition copy's boundary registers within
  10 ps of that copy's flop mean, and judges the interface pairs at FF as
  well as SS (`make test-checks` shows both rules failing on bad inputs).
- At the top, each partition clock pin gets a driver of its own, balanced
  at SS and FF; every tree buffer takes the smallest size that keeps its
  loads' slew within 50 ps and their arrival within 6 ps; the trunk is sized
  from the partition's measured latency; each spine register aims at its
  own partner's arrival at SS and FF (design review B1), with leaf delays,
  leaf flavors and, for an outlier, a move to another leaf behind the same
  clock gate; and the block mean is centred by the trunk stages' flavors.
  The block mean came to 544.5 ps, and the `clock-aim` row of `tb/pending`
  is closed.
- Both levels repair hold to +6 ps in the tree and ECO stages, and threshold
  recovery keeps 6 ps, so that flat timing keeps +5 ps (design review B4).
  The repair was costed by power-only runs of the top at 908 ps first
  (design review B5). Hold is +11.2 ps at the partition, +10.5 ps at the
  top and +10.5 ps flat.
- The cones of the egress valid outputs keep their cells through the top's
  sizing and threshold recovery, as the register file's do, since flat
  timing references those ports to a partition register and gave them
  about 19 ps less than the top's own timing.
- The floorplan and scan check traces the chains by functions of their own,
  and a test shows it failing on a chain that ends on a spare flop (design
  review B7).
- The design review holds B1 to B8, the findings on the release 1.6 plan,
  each with the run or test that covers it.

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

Release 1.8 has the layouts of release 1.7, which met every target of its
plan but one, which `tb/pending` lists (`outline-trial`): the routed trial
of the new outline reads 48.25% against the 48% asked of it, and the release 48.26%.
The outline was kept at the specification's 16,800 um2, because an outline
that met 48% would be 119.232 um wide and over it. The release stays
0.74 points under the 49% of the outline check, since its partition holds
the whole tree and every hold cell of the trial.

Known weaknesses, none of which fails a check:

- The partition's flop mean is 245.7 ps at SS against 225.6 ps in release
  1.6. The tree builder gave the new outline a deeper tree, and the top
  takes it up in its trunk and spine delays.
- The spine has 82 delayed leaves (24 from the tree stage, 58 from the ECO
  stage) against 31 in release 1.6, and the interface pairs are 17.8 ps at
  SS and 15.7 ps at FF against 11.7 and 9.6 ps, because the partition's SS
  and FF latencies now differ by more.
- Top setup is +21.9 ps and flat setup +20.1 ps, close to the +20 ps target,
  both on block inputs into a partition (`scan_in[2]` at the top,
  `ing9_valid` flat).
- The partition's hold budgets count the least delay of the top's read mux
  and port buffers measured on the release 1.6 top (16.3 and 17.6 ps at FF
  against the 15 ps counted). A top that shortened those paths would have
  to repair the rest, which its own sign-off and the flat run would show.
- Some of the release's targets are read from the reports and judged by no
  check: flat setup of +20 ps, hold of +5 ps, the block mean of 545 +-5 ps,
  and skews of 76 and 90 ps, where the clock report checks the
  specification's 80 and 100 ps.
- The sign-off command counts five mutant survivors, the same as in 1.4 to
  1.6: partition mutant 5 and top mutant 5 (settled by the per-pin SRAM
  activity check), top mutant 23 (settled by the spine bench's counter gate
  check), partition mutant 103 and top mutant 94 (settled by the proofs in
  `formal/`).
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench. Scan does not test any gate
  enable, since `test_mode` holds every gate open through a test.
- The four-state run of the netlists judges `scan_out` only after the run
  has drained, because 18 of the 20 chains end on data registers without a
  reset.
- The kit has no antenna rules, so the layer jump that the metal-only
  procedure prescribes was never exercised.
- The budgets and clock report name the partition layout and the top layout
  by the last commits that changed each level's sources.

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
`make area-breakdown` splits both final layouts' cells by class and
`make hold-profile` gives the partition's hold slack by endpoint kind.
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
