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

Release 1.1 is signed off at every level. One `make signoff` from a clean
checkout of commit 717c3ba (the Release 1.1 run) rebuilt the partition, the
base top and the top's PORT_ENABLE ECO to GDS and gave SIGNOFF PASS for
`xbar_group`, `xbar_core` and `xbar_core_eco`. Its own-checks step found no
layout to read, because it looked for the ECO'd top's earlier stages;
e98cde6 points it at the ECO's final stage, and on the same build every
check of the project's own then passed on the ECO'd top, which is the top
that `make handoff` hands over. The release bars (`signoff run signoff/NAME.toml --release`)
then passed on all three. The figures below come from that run unless a row
says otherwise.

## Targets and measured results

| target | limit | measured |
|---|---|---|
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.991, 0.990 on the ECO's bench (bench run `workload`) |
| latency without contention | at most 16 cycles | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top after the ECO, sign-off | met | +66.8 ps / +53.9 ps |
| hold at FF, partition / top after the ECO, sign-off, both modes | met | +9.7 ps / +7.9 ps |
| flat timing on the hand-off SPEF, func and shift | met at SS and FF | setup +53.4 ps at SS, hold +7.9 ps at FF, on sign-off's SPEF of both levels |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | 485.7 to 552.0 ps, AXI 534.4 to 544.1 ps |
| block mean insertion (the tree's aim) | 545 ps | 540.5 ps over every register, 539.9 ps over the spine's |
| port registers | 495 to 595 ps | 530.3 to 549.9 ps |
| skew within a partition / across the block | 80 ps / 100 ps | 61.2 ps / 66.3 ps |
| interface pairs (design review R6) | at most 20 ps | 12.4 ps |
| ingress input and credit output delay | 400 ps | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 5.63% partition, 3.50% top, 5.17% block |
| SLVT | at most 35% of cells | 0.05% of the block (55 clock delay cells, 0.23% of the top) |
| partition outline | about 1.2 tall to 1 wide, 47% | 120.096 x 144.180 um (1.20), 47.4% |
| channels between partitions | at most 10 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.671 / 1.543 / 2.214%, VSS 0.625 / 1.934 / 2.559% |
| partition cells | about 21,000 | 15,595 synthesized, 21,426 placed with taps and hold cells |
| top cells | about 15,000 | 16,912 synthesized (16,928 with the ECO), 24,041 placed after the ECO |
| ECO of the top | 34 cells added, none removed, resized or moved, 67 nets rerouted | 34 added, none removed, resized or moved, 67 rerouted; ports, pins, pin order, outline, clock tree and placement unchanged |
| coverage, mutants killed | 90% lines and branches | 100% and 100%; 29 of 30 and 19 of 20 in each draw (partition, top, ECO'd top) |

Timing and IR figures rest on the typical-only SRAM view with a 10% derate,
and IR counts each SRAM with its Liberty power and the specification's
allowance, so they are estimates. The run record *Release 1.1 run* in
`runs/` holds the verdict lines, the own checks and the hand-off checksums;
`runs/runs.csv` lists every run.

## What changed since release 1.0

- `PORT_ENABLE` resets to 0, so every port comes up paused and firmware
  starts each port once its link is up (*Kassel-XBAR integration notes*,
  Port enables). The change is an ECO on the routed top: a patch in `eco/`
  that make applies to a copy of the sources, a scripted stage in
  `flow/eco/`, and a sign-off configuration of its own,
  `signoff/xbar_core_eco.toml`, that freezes the base's ports, pins,
  outline, clock tree and placement. The partition is not touched.
- The top's clock tree aims at 545 ps without the old 20 ps allowance, and
  its ECO stage centres the routed block on the target through the trunk.
  The block mean moved from 574 to 540.5 ps (run record *Clock centring
  on the routed top*).
- Flat timing and the clock report read sign-off's SPEF of both levels, the
  files that the hand-off carries.
- The testbench checks the SRAM clock pins, every output buffer read, the
  arbiter's column hysteresis and a cell sent without a credit, which
  catches five of the seven mutants that survived in the partition's draw
  (run record *Mutant survivors of release 1.0*).

## Status

Nothing is listed in `signoff/pending`. Known weaknesses, none of which
fails a check:

- Mutants that survive the sign-off draws: in the partition's draw
  `read_valid_q` of two output buffer slices held at 1, and in the top's
  draw `request_valid_q` held at 1 inside `voq_read[8]` of
  `u_group2.u_ingress2`. Both are argued to change no port, by reasoning in
  the testbench notes that no proof backs. An arbiter column's
  `open_change[2]` held at 1 (top's draw) changes only when credits return,
  which the bench cannot see without a cycle-exact arbiter model.
- The top grid meets its 2.0% share by 0.07% on VSS, under sign-off's model
  that draws each partition's whole power at its centre column.
- Sign-off's `lock` check looks for a locked limits file named after each
  configuration, so for `xbar_core_eco` it only compares the locked files.
  That configuration includes the top's locked limits, as the file shows.
- The base top's own views and the top's old hand-off are not handed over:
  `make handoff` gives the ECO'd top only.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it needs (pytest and Tk for the system Python) and runs `make ci`: the model's tests, the arbiter replay
against the model, the spine's unit benches, the testbench with coverage and
mutants at the top level and where the partition stands in it, synthesis, placement and the
floorplan and scan check of the partition, equivalence of the placed netlist to
the RTL, and the early sign-off checks of both levels. Beside these it runs the
ECO's patched testbench (`make bench-xbar_core_eco`). It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the partition, the base top and the top's ECO to GDS,
runs the whole sign-off command on each of the three configurations in
`signoff/`, and then the project's own checks on the ECO'd top
(`make own-checks-eco`: flat timing, clock report, shares, outline, IR split;
`make scan-shift-xbar_group`, `make scan-shift-eco`, `make xstate-eco`).
`make eco-sources` writes the patched copy of the sources to `build/eco/src/`.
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
draw the pictures, Verilator runs the testbench under the sign-off command, and
the ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, memory models, models of the kit cells the RTL uses |
| `model/` | Python reference model of the cell path |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, the top's ECO stage in `flow/eco/` |
| `eco/` | RTL and testbench patches of the ECO, applied to a copy of the sources |
| `tools/` | tool recipes, synthesis script, equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, budgets, clock report, design review |
| `runs/` | run table and records |
| `tests/` | unit benches, test inputs (`tests/cases/`) |
