# Kassel-XBAR switch core

Kassel-XBAR is the 16-port switch core of our cluster-interconnect switch chip,
built in ASAP7 at 1.1 GHz (a 909 ps core clock) from release 1.4. Each port is
a 64 Gb/s link that carries one 64-bit cell per cycle. The core is an
output-buffered switch with input groups: four copies of the hardened partition
`xbar_group` (four ingress ports, a pipelined wrapped-wavefront arbiter, a
4-to-16 crossbar and sixteen output buffers on 20 SRAMs) sit around the spine
of the top level `xbar_core` (sixteen output schedulers, the read muxes, the
AXI4-Lite register file, the clock divider and the reset chains). The documents
in `doc/` are the *Kassel-XBAR specification*, the *Kassel-XBAR interface*
(ports and registers), the integration notes, the partition's budgets, the
clock report and the design review.

<img src="doc/xbar_core_layout.png" width="300" alt="Routed top level: four partitions around the spine">

Release 1.4 is the 1.1 GHz speed grade, signed off at both levels at a 909 ps
core clock with every target of release 1.3 and its power envelope. One
`make signoff THREADS=8` from a clean checkout of commit ff61b14 (the
Release 1.4 run) rebuilt the partition and the top from the RTL to GDS and
gave SIGNOFF PASS for `xbar_group` and `xbar_core`, with the `period_ns`
goal of at most 0.909 and the power goals, and every check of the project's
own passed. The release bars (`signoff run signoff/NAME.toml --release`)
then passed on both. The figures below come from that run unless a row says
otherwise. Release 1.3, the 1.0 GHz base grade, is made again from its
release commit: `git checkout fc5008f && make signoff`.

## Targets and measured results

| target | limit | release 1.3 | release 1.4 |
|---|---|---|---|
| core clock period | at most 1.0 ns (locked), 909 ps for this grade | 1.0 ns | 909 ps (`axi_clk` 1.818 ns) |
| power at TT on the workload, partition | at most 80.0 mW | 73.029 mW at 1.0 ns | 77.768 mW |
| power at TT on the workload, core | at most 330.0 mW | 303.675 mW | 324.071 mW |
| power of the top's own cells | at most 13.0 mW | 11.559 mW | 12.999 mW (see Status) |
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.990 | 0.990 (bench run `workload`); permutation 1.000 |
| latency without contention | at most 16 cycles | 15, 12 at best | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met | +58.4 / +56.4 ps | +64.2 / +37.6 ps |
| hold at FF, partition / top, sign-off, both modes | met | +8.8 / +8.8 ps | +8.6 / +9.8 ps |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF | setup +56.3 ps at SS, hold +8.8 ps at FF | setup +37.6 ps at SS, hold +8.6 ps at FF |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | flops 539.1 to 562.4 ps, gated SRAM pins 492.5 to 509.8 ps, AXI 525.2 to 528.5 ps | flops 533.6 to 564.7 ps, gated SRAM pins 485.2 to 508.1 ps, AXI 541.4 to 543.5 ps |
| block mean insertion (the tree's aim) | 545 +-10 ps | 548.2 ps, spine 545.1 ps | 549.8 ps over every register, 547.0 ps over the spine's |
| port registers | 495 to 595 ps, and within 5% of the period of their mean at every corner (45 ps at 909 ps) | 539.1 to 553.9 ps | 536.2 to 561.1 ps, at most 13.4 ps from their mean at SS and 12.3 ps at FF |
| skew within a partition / across the block | 80 ps / 100 ps | 65.4 / 69.9 ps | 73.5 / 79.5 ps |
| interface pairs (design review R6) | at most 20 ps | 17.0 ps | 18.7 ps |
| ingress input and credit output delay | 400 ps | met | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 6.09% partition, 1.15% top, 5.06% block | 6.77% partition, 1.29% top, 5.62% block |
| LVT / SLVT | SLVT at most 35% of cells | LVT 7.62% / 4.36%, SLVT 0.00% / 0.10% | LVT 7.84% / 6.82%, SLVT 0.00% / 0.36% (partition / top), SLVT 0.07% of the block; LVT counted by the shares report of 1f6c3f8 on the release's inputs |
| partition outline | about 1.2 tall to 1 wide, 47% | 120.096 x 144.180 um, 47.6% | 120.096 x 144.180 um (1.20), 47.9% |
| channels between partitions | at most 10 um | 2.70 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.303 / 1.118 / 1.421%, VSS 0.303 / 1.132 / 1.435% | VDD 0.326 / 0.903 / 1.229%, VSS 0.374 / 1.061 / 1.436% |
| partition cells | about 21,000 | 15,700 synthesized, 21,854 placed | 15,800 synthesized, 22,358 placed with taps and hold cells |
| top cells | about 15,000 | 16,982 synthesized, 22,180 placed | 17,263 synthesized, 22,954 placed |
| coverage, mutants killed | 90% lines and branches; 85% and 70% | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 |

Timing, IR and power figures rest on the typical-only SRAM view with a 10%
derate, and IR and power count each SRAM with its Liberty power and the
specification's allowance, so they are estimates. The run record *Release
1.4 run* in `runs/` holds the verdict lines, the own checks and the
hand-off checksums, and *Speed grade at 909 ps* the paths by class before and
after, the spine split, the power runs of the top and the hold cells;
`runs/runs.csv` lists every run.

## Power

Sign-off's power on the uniform full-load `workload` run at the typical
corner, split by `scripts/power_breakdown.py` (*Kassel-XBAR power baseline*,
`doc/power_baseline.rst`, from the Release 1.4 run, against release 1.3 at
1.0 GHz, `doc/power_1_3.csv`):

| group | partition 1.3 (mW) | partition 1.4 (mW) | core 1.3 (mW) | core 1.4 (mW) |
|---|---|---|---|---|
| SRAM clock pins, VOQ write and read | 19.7 | 21.7 | 78.9 | 86.7 |
| SRAM clock pins, output buffer write and read | 19.7 | 21.7 | 78.9 | 86.7 |
| SRAM data pins and leakage | 3.9 | 4.0 | 15.6 | 15.8 |
| SRAM allowance of the specification | 22.0 | 22.0 | 88.0 | 88.0 |
| clock tree and clock gates | 2.1 | 2.2 | 10.1 | 10.8 |
| registers | 3.7 | 4.0 | 19.3 | 21.3 |
| data path, hold cells and the rest | 2.0 | 2.3 | 12.9 | 14.8 |
| all | 73.0 | 77.8 | 303.7 | 324.1 |

Everything but the SRAM leakage and the allowance follows the clock, so the
partition rose by 6.5%. The top's own cells rose by 12.5% to 12.999 mW:
10% from the clock, and the rest from the logic and buffers that timing at
909 ps asks for (data path 3.997 against 3.458 mW).

## What changed since release 1.3

- `clk` runs at 909 ps in `func` and in both design descriptions, so every
  bench run, the workload behind power included, runs at the grade's clock
  (to the bench's 1 ps resolution, see Status).
  `axi_clk` and `axi_clk_out` follow at 1.818 ns, and shift stays at 10 ns.
  Both configurations add a goal on `period_ns` of at most 0.909, while the
  locked limits (a 1.0 ns longest period, the absolute port budgets) stay.
- No RTL changed. Timed flat at 909 ps, the release 1.3 layouts failed on
  104 endpoints, all on logic 15 to 19 levels deep (schedulers -34.7 ps,
  arbiter -25.6 ps, counters -24.9 ps), and placement, buffering and sizing
  at the new period closed every class. `make path-classes` gives the worst
  path of each class with its cells, wire and clock.
- The spine interface split is derived again from the delays measured
  flat: outputs keep 439 ps and get 440 ps outside, inputs keep 329 ps and
  get 550 ps, of the 879 ps window, in the constraints and the
  configuration alike. The hold minimums carry the OCV of the deeper 1.3
  tree (design review R41). The budgets page gives the split in each
  placed copy.
- The partition keeps each port buffer alone on its port net. Hold repair
  had put delay cells right at the `rd_data` pins, two of which drove the
  port load at 323 ps of slew against the 320 ps limit.
- The top's tree builder aims its leaves at 50 ps of slew. At its own aim of
  37.5 ps it built 345 clock buffers against 167 in 1.3, and the top's own
  cells drew 13.49 mW. Every change to the top was costed by a power run at
  909 ps, and the other tries (a 60 ps aim, weaker roots, cluster diameters,
  power recovery by the repair) are in the run record.
- The clock report times SS and FF and holds every port register within 5%
  of the period of the port registers' mean. The partition's tree stage
  reports the SRAM input hold before repair (design review R39), the shares
  report counts LVT cells beside SLVT, and the power page compares with
  release 1.3.
- The design review holds S1 to S5, the findings on the speed-grade plan.
  No change of the microarchitecture was made, so none needed a review.

## Status

`tb/pending` is empty: nothing fails. Known weaknesses, none of which fails
a check:

- The top's own cells draw 12.999 mW against the 13.0 mW goal. The
  testbench's clock has a 1 ps resolution, so its half period of 454.5 ps
  runs as 455 ps and every power run sees a 910 ps clock (sign-off reads
  0.910 ns). At a true 909 ps the figures are 0.11% higher: 13.013 mW for
  the top's own cells, 0.013 mW over the goal, 77.85 mW for the partition
  and 324.43 mW for the core, both inside theirs.
- The sign-off command counts five mutant survivors, since it reads no
  project check or proof: partition mutant 5 and top mutant 5 (one VOQ
  clock gate's test enable inverted, settled by the per-pin SRAM activity
  check), top mutant 23 (one counter gate held open, settled by the spine
  bench's counter gate check), partition mutant 103 and top mutant 94
  (settled by the proofs in `formal/`, which hold in functional mode from a
  core reset on).
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench. Scan does not test any gate
  enable, since `test_mode` holds every gate open through a test.
- Hold cells rose from 6.09% to 6.77% in the partition, where the deeper
  hold minimum of the spine outputs asks each `rd_data` pin to hold 2 to 3
  ps longer (1,505 cells on those pins against 898), and from 1.15% to 1.29%
  at the top, mostly on scan shift between the counters' upper bits, whose
  clock gates hang on leaves up to 44 ps apart at FF (217 cells on those
  scan inputs against 83). The SRAM inputs meet hold at FF on the tree
  before repair by 5.0 ps or more (10.1 ps in 1.3), so a later placement can
  bring SRAM hold cells back (design review R39).
- The route stage's hold repair pads narrow endpoints whenever none is
  under its margin (design review R36). It did not on this top, where one
  endpoint was under the margin (445 cells), and the ECO stage padded 8
  endpoints with 5 cells.
- The budgets and clock report name the partition layout 938f2c9 and the
  top layout 623358d, the last commits that changed each level's sources.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it needs (pytest and Tk for the `python3` that PATH gives: Debian's packages,
then pip for a Python of its own) and runs `make ci`: the model's tests, the own checks' tests on small good and bad inputs, the arbiter replay
against the model, the spine's unit benches, the SRAM activity check of the
workload (`make sram-activity`), the testbench with coverage and
mutants at the top level and where the partition stands in it, synthesis, placement and the
floorplan and scan check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. Beside these it runs the
proofs in `formal/` (`make formal`). It ends with a line `N passed, N failed`.

`make signoff` rebuilds the partition and the top to GDS, runs the whole
sign-off command on both configurations in `signoff/`, then the project's
own checks (`make own-checks`: flat timing, clock report, shares, outline,
IR split, the partition views' corner order; `make scan-shift-xbar_group`, `make scan-shift-xbar_core`,
`make xstate`, `make xstate-netlist`, `make sram-activity`) and the power breakdown (`make power-baseline`).
`make hold-paths-xbar_core` sorts the top's hold cells by endpoint, and
`make path-classes` times both levels flat at SS and gives the worst setup
path of each class and the spine interface split of each copy.
Other targets: `make model` (reference model figures), `make synth-LEVEL`,
`make place-LEVEL`, `make final-LEVEL`, `make views-xbar_group`,
`make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, budgets and clock report in
`build/handoff/` with a checksum manifest),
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
draw the pictures, Verilator runs the testbench under the sign-off command,
SymbiYosys with Yices runs the proofs in `formal/`, KLayout's Python module
compares GDS files (`scripts/gds_compare.py`), and the ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, memory models, models of the kit cells the RTL uses |
| `model/` | Python reference model of the cell path |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, and the layout checks in `flow/checks/` |
| `formal/` | proofs that the argued mutant survivors change no port |
| `tools/` | tool recipes, synthesis script, equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, budgets, clock report, power baseline, design review |
| `runs/` | run table and records |
| `tests/` | unit benches, test inputs (`tests/cases/`), sign-off fault patches (`tests/faults/`) |
