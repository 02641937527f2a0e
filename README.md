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

Release 1.2 is signed off at both levels. One `make signoff` from a clean
checkout of commit e2ac4eb (the Release 1.2 run) rebuilt the partition and
the top from the RTL to GDS and gave SIGNOFF PASS for `xbar_group` and
`xbar_core`, and every check of the project's own passed. The release bars
(`signoff run signoff/NAME.toml --release`) then passed on both. The figures
below come from that run unless a row says otherwise.

## Targets and measured results

| target | limit | measured |
|---|---|---|
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.990 (bench run `workload`) |
| latency without contention | at most 16 cycles | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met | +66.8 ps / +46.6 ps |
| hold at FF, partition / top, sign-off, both modes | met | +9.7 ps / +7.2 ps |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF | setup +46.0 ps at SS, hold +9.2 ps at FF, on sign-off's SPEF of both levels |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | 491.4 to 564.1 ps, AXI 548.6 to 553.0 ps |
| block mean insertion (the tree's aim) | 545 ps | 549.2 ps over every register, 547.8 ps over the spine's |
| port registers | 495 to 595 ps | 536.9 to 561.8 ps |
| skew within a partition / across the block | 80 ps / 100 ps | 61.2 ps / 72.7 ps |
| interface pairs (design review R6) | at most 20 ps | 15.0 ps |
| ingress input and credit output delay | 400 ps | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 5.63% partition, 1.20% top, 4.70% block |
| SLVT | at most 35% of cells | 0.05% of the block (50 clock delay cells, 0.22% of the top) |
| partition outline | about 1.2 tall to 1 wide, 47% | 120.096 x 144.180 um (1.20), 47.4% |
| channels between partitions | at most 10 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.671 / 1.542 / 2.213%, VSS 0.625 / 1.933 / 2.558% |
| partition cells | about 21,000 | 15,595 synthesized, 21,426 placed with taps and hold cells |
| top cells | about 15,000 | 16,928 synthesized, 22,293 placed |
| coverage, mutants killed | 90% lines and branches | 100% and 100%; partition 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20 |

Timing, IR and power figures rest on the typical-only SRAM view with a 10%
derate, and IR and power count each SRAM with its Liberty power and the
specification's allowance, so they are estimates. The run record *Release
1.2 run* in `runs/` holds the verdict lines, the own checks and the
hand-off checksums; `runs/runs.csv` lists every run.

## Power

Sign-off's power on the uniform full-load `workload` run at the typical
corner, split by `scripts/power_breakdown.py` (*Kassel-XBAR power baseline*,
`doc/power_baseline.rst`, from the Release 1.2 run):

| group | partition (mW) | core (mW) |
|---|---|---|
| SRAM clock pins, VOQ write and read | 21.5 | 86.1 |
| SRAM clock pins, output buffer write and read | 86.1 | 344.3 |
| SRAM data pins and leakage | 3.9 | 15.5 |
| SRAM allowance of the specification | 22.0 | 88.0 |
| clock tree and clock gates | 2.6 | 12.5 |
| registers | 3.7 | 20.3 |
| data path, hold cells and the rest | 1.9 | 12.7 |
| all | 141.6 | 579.4 |

Every SRAM clock pin rises in every cycle, while each output buffer is
accessed in only one cycle in four at full load. Gating those clocks by
their enables is worth an estimated 258 mW of the core's 579 mW; the
specification's Power section lists the levers, their costs and the rules
that any new clock gate must keep.

## What changed since release 1.1

- `PORT_ENABLE` resets to 0 in the sources, and the top is built from its
  RTL through the whole flow. Release 1.1 made the change as an ECO on the
  routed top; its patches, configuration and ECO stage have left main.
  Release 1.1 is made again from its release commit:
  `git checkout 94d015f && make signoff` (the ECO'd top is then in
  `build/xbar_core_eco/`, signed off by `signoff/xbar_core_eco.toml`). The
  partition's sources did not change, and its DEF, netlist, LEF and
  Liberty views are those of release 1.1 byte for byte.
- The testbench is ready for power work, after which it is locked. An SRAM
  clock pin must rise once while `clk` is high in every cycle that accesses
  its side, at most once otherwise and never while `clk` is low, so SRAM
  clocks gated by their enables pass (run record *Testbench ready for gated
  SRAM clocks*). Two sign-off fault entries show the check failing. A
  column model of every output buffer checks when each arbiter column
  closes and reopens, which catches the top's former survivor 34.
- Proofs in `formal/` (`make formal`, in CI) show that the argued survivors
  (partition mutants 6 and 103, top mutant 93) change no port in functional
  mode.
- The power baseline: `make power-baseline` splits both levels' sign-off
  power by group.
- Release 1.1's top held 1,891 hold cells (3.52%), most of them padding that
  the route stage's hold repair adds when no endpoint is under its margin.
  The rebuilt top holds 596 (1.22% by the flow, 1.20% by the shares check),
  none at the egress data outputs (run record *Hold cells of the top*).

## Status

Nothing is listed in `signoff/pending`. Known weaknesses, none of which
fails a check:

- The sign-off command still counts partition mutants 6 and 103 and top
  mutant 93 as survivors, since it does not read the proofs. The proofs
  hold in functional mode from a core reset on, and the spine's read window
  is proved by an observer written from the spine's RTL.
- The top grid meets its 2.0% share by 0.07% on VSS, under sign-off's model
  that draws each partition's whole power at its centre column.
- The route stage's hold repair pads narrow endpoints whenever none is
  under its margin, so the top's hold-cell count can rise again on a later
  layout. The flow keeps its 5 ps margin rather than turn that off.
- The budgets and clock report name both layouts 13ffc68, the last commit
  that changed a source of either level; the partition's DEF is that of
  8253a4e and the top was built from the sources of 0b94d3b.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it needs (pytest and Tk for the system Python) and runs `make ci`: the model's tests, the arbiter replay
against the model, the spine's unit benches, the SRAM activity check of the
workload (`make sram-activity`), the testbench with coverage and
mutants at the top level and where the partition stands in it, synthesis, placement and the
floorplan and scan check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. Beside these it runs the
proofs in `formal/` (`make formal`). It ends with a line `N passed, N failed`.

`make signoff` rebuilds the partition and the top to GDS, runs the whole
sign-off command on both configurations in `signoff/`, then the project's
own checks (`make own-checks`: flat timing, clock report, shares, outline,
IR split; `make scan-shift-xbar_group`, `make scan-shift-xbar_core`,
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
