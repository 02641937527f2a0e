# Kassel-XBAR switch core

Kassel-XBAR is the 16-port switch core of our cluster-interconnect switch chip,
built in ASAP7 at 1.0 GHz. Each port is a 64 Gb/s link that carries one 64-bit
cell per cycle. The core is an output-buffered switch with input groups: four
copies of the hardened partition `xbar_group` (four ingress ports, a pipelined
wrapped-wavefront arbiter, a 4-to-16 crossbar and sixteen output buffers on
20 SRAMs) sit around the spine of the top level `xbar_core` (sixteen output
schedulers, the read muxes, the AXI4-Lite register file, the clock divider and
the reset chains). The documents in `doc/` are the *Kassel-XBAR
specification*, the *Kassel-XBAR interface* (ports and registers), the
integration notes, the partition's budgets, the clock report and the design
review.

<img src="doc/xbar_core_layout.png" width="300" alt="Routed top level: four partitions around the spine">

Release 1.3 is signed off at both levels, with the power goals of the
power recovery. One `make signoff` from a clean checkout of commit c584b83
(the Release 1.3 run) rebuilt the partition and the top from the RTL to GDS
and gave SIGNOFF PASS for `xbar_group` and `xbar_core`, and every check of
the project's own passed. The release bars
(`signoff run signoff/NAME.toml --release`) then passed on both. The figures
below come from that run unless a row says otherwise.

## Targets and measured results

| target | limit | release 1.2 | release 1.3 |
|---|---|---|---|
| power at TT on the workload, partition | at most 80.0 mW | 141.633 mW | 73.029 mW |
| power at TT on the workload, core | at most 330.0 mW | 579.419 mW | 303.675 mW |
| power of the top's own cells | at most 13.0 mW | 12.888 mW | 11.559 mW |
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.990 | 0.990 (bench run `workload`) |
| latency without contention | at most 16 cycles | 15 | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met | +66.8 / +46.6 ps | +58.4 / +56.4 ps |
| hold at FF, partition / top, sign-off, both modes | met | +9.7 / +7.2 ps | +8.8 / +8.8 ps |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF | setup +46.0, hold +9.2 ps | setup +56.3 ps at SS, hold +8.8 ps at FF |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | 491.4 to 564.1 ps | flops 539.1 to 562.4 ps, gated SRAM pins 492.5 to 509.8 ps, AXI 525.2 to 528.5 ps |
| block mean insertion (the tree's aim) | 545 +-10 ps | 549.2 ps | 548.2 ps over every register, 545.1 ps over the spine's |
| port registers | 495 to 595 ps | 536.9 to 561.8 ps | 539.1 to 553.9 ps, AXI 549.3 to 552.6 ps in shift |
| skew within a partition / across the block | 80 ps / 100 ps | 61.2 / 72.7 ps | 65.4 / 69.9 ps |
| interface pairs (design review R6) | at most 20 ps | 15.0 ps | 17.0 ps |
| ingress input and credit output delay | 400 ps | met | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 5.63% / 1.20% / 4.70% | 6.09% partition, 1.15% top, 5.06% block |
| SLVT | at most 35% of cells | 0.05% | 0.02% of the block (23 clock delay cells, 0.10% of the top) |
| partition outline | about 1.2 tall to 1 wide, 47% | 47.4% | 120.096 x 144.180 um (1.20), 47.6% |
| channels between partitions | at most 10 um | 2.70 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.671 / 1.542 / 2.213%, VSS 0.625 / 1.933 / 2.558% | VDD 0.303 / 1.118 / 1.421%, VSS 0.303 / 1.132 / 1.435% |
| partition cells | about 21,000 | 15,595 / 21,426 | 15,700 synthesized, 21,854 placed with taps and hold cells |
| top cells | about 15,000 | 16,928 / 22,293 | 16,982 synthesized, 22,180 placed |
| coverage, mutants killed | 90% lines and branches; 85% and 70% | partition 29/30, 19/20; top 30/30, 19/20 | 100% and 100%; partition 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20 |

Timing, IR and power figures rest on the typical-only SRAM view with a 10%
derate, and IR and power count each SRAM with its Liberty power and the
specification's allowance, so they are estimates. The run record *Release
1.3 run* in `runs/` holds the verdict lines, the own checks and the
hand-off checksums, and *Power recovery* the gating work; `runs/runs.csv`
lists every run.

## Power

Sign-off's power on the uniform full-load `workload` run at the typical
corner, split by `scripts/power_breakdown.py` (*Kassel-XBAR power baseline*,
`doc/power_baseline.rst`, from the Release 1.3 run, against release 1.2):

| group | partition 1.2 (mW) | partition 1.3 (mW) | core 1.2 (mW) | core 1.3 (mW) |
|---|---|---|---|---|
| SRAM clock pins, VOQ write and read | 21.5 | 19.7 | 86.1 | 78.9 |
| SRAM clock pins, output buffer write and read | 86.1 | 19.7 | 344.3 | 78.9 |
| SRAM data pins and leakage | 3.9 | 3.9 | 15.5 | 15.6 |
| SRAM allowance of the specification | 22.0 | 22.0 | 88.0 | 88.0 |
| clock tree and clock gates | 2.6 | 2.1 | 12.5 | 10.1 |
| registers | 3.7 | 3.7 | 20.3 | 19.3 |
| data path, hold cells and the rest | 1.9 | 2.0 | 12.7 | 12.9 |
| all | 141.6 | 73.0 | 579.4 | 303.7 |

Each SRAM clock pin now rises only in the cycles that access its side: over
the whole power run 0.917 edges per cycle on a VOQ pin and 0.220 to 0.239 on
an output buffer pin, against 1.000 on every pin in 1.2.

## What changed since release 1.2

- Every SRAM clock pin has a clock gate of its own inside the SRAM
  wrapper, enabled by the signal that the macro samples at the same edge
  (write enable for `wclk`, read enable for `rclk`). The 40 pins of a
  partition had cost 107.6 mW of its 141.6 mW while each output buffer is
  accessed in only one cycle in four. Their test enable is `test_mode`, like
  the older gates', so every gate is open through a whole test.
- The upper 28 bits of each of the spine's 32 cell counters sit behind a
  gate enabled by the carry out of the low four bits. The first 1.3 top
  drew 13.16 mW in its own cells against the 13.0 mW goal.
- The partition's tree stage puts a lead cell in front of each SRAM gate
  in place of the tap buffer of 1.2, so the gated pins keep their lead over
  the flops, and its placement builds a `test_mode` tree by location.
- The testbench is locked. Open items go in `tb/pending` (empty). A new
  own check, `make sram-activity`, fails when a gated SRAM pin's edges
  exceed its accesses on the workload, per pin, which the locked bench
  cannot see. The spine's unit bench counts each counter gate's edges
  against its own model and runs once with every gate open. Four sign-off
  faults of the top plant gates held open to show these checks failing.
- After the release run, a new own check, `make view-corners`, holds the
  partition's timing views to FF < TT < SS in every clock-to-output table,
  so that a fast view with slow times cannot hide a hold miss at the top.
  It passes on the release 1.3 views of both levels (run record *View corner
  check*), and `make handoff` runs it too.
- The power page compares every group with release 1.2
  (`doc/power_1_2.csv`, extracted from the 1.2 page).
- Release 1.2 is made again from its release commit:
  `git checkout 9bc679f && make signoff`.

## Status

`tb/pending` is empty: nothing fails. Known weaknesses, none of which fails
a check:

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
- The partition's hold cells rose from 5.63% to 6.09%. On this layout the
  SRAM inputs meet hold on the tree before repair. The first gated layout
  did not, so a later placement can bring SRAM hold cells back (design
  review R39).
- The interface hold budgets carry 2.5 ps (SS) and 1.4 ps (FF) less OCV
  than the deeper partition tree asks for. Flat hold on sign-off's
  extraction covers the pairs (design review R41).
- The view corner check came after the release run. It was run on the
  release 1.3 views by `make handoff` of b2ca659 on that build, and it reads
  only the clock-to-output and clock tree arcs, not the views' setup and
  hold constraints (run record *View corner check*).
- The route stage's hold repair pads narrow endpoints whenever none is
  under its margin (design review R36). It did not on this top, where 5
  endpoints were under the margin, and the ECO stage padded 8 endpoints
  with 2 cells.
- The budgets and clock report name the partition layout c1af1bf and the
  top layout 15de72c, the last commits that changed each level's sources.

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
`make xstate`, `make sram-activity`) and the power breakdown (`make power-baseline`).
`make hold-paths-xbar_core` sorts the top's hold cells by endpoint.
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
