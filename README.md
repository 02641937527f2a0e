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

Both levels are signed off. One `make signoff` from a clean checkout of
commit fd9208a (the Release 1.0 run) gave SIGNOFF PASS at `xbar_group` and
at `xbar_core`, and every check of the project's own passed. The figures
below come from that run unless a row says otherwise.

## Targets and measured results

| target | limit | measured |
|---|---|---|
| throughput, uniform full load | at least 0.95 cells per port per cycle | 0.991 (bench run `workload`) |
| latency without contention | at most 16 cycles | 15, 12 at best (bench run `latency`) |
| setup at SS, partition / top, sign-off | met | +66.8 ps / +59.2 ps |
| hold at FF, partition / top, sign-off, both modes | met | +9.7 ps / +11.1 ps |
| flat timing, both levels, func and shift | met at SS and FF | setup +49.5 ps at SS, hold +9.7 ps at FF |
| insertion, every flop and SRAM clock pin | at most 595 ps (714 ps AXI) | 521.1 to 587.3 ps, AXI 562.7 to 570.5 ps |
| port registers | 495 to 595 ps | 561.9 to 581.4 ps |
| skew within a partition / across the block | 80 ps / 100 ps | 61.2 ps / 66.1 ps |
| interface pairs (design review R6) | at most 20 ps | 19.1 ps |
| ingress input and credit output delay | 400 ps | met at the top, partition budgets 446/456 ps with the top's derates |
| hold buffers | under 10% of cell area | 5.63% partition, 1.30% top, 4.72% block |
| SLVT | at most 35% of cells | 0.02% (27 clock delay cells) |
| partition outline | about 1.2 tall to 1 wide, 47% | 120.096 x 144.180 um (1.20), 47.4% |
| channels between partitions | at most 10 um | 2.70 um |
| static IR drop per rail, partition / top / sum | 1.0% / 2.0% / 3% | VDD 0.671 / 1.543 / 2.214%, VSS 0.625 / 1.934 / 2.559% |
| partition cells | about 21,000 | 15,595 synthesized, 21,426 placed with taps and hold cells |
| top cells | about 15,000 | 16,912 synthesized, 22,543 placed |
| coverage, mutants killed (top) | 90% lines and branches | 100% and 100%; 29 of 30, control 19 of 20 |

Timing and IR figures rest on the typical-only SRAM view with a 10% derate,
and IR counts each SRAM with its Liberty power and the specification's
allowance, so they are estimates. The run record *Release 1.0 run* in
`runs/` holds the verdict lines, the own checks and the hand-off checksums;
`runs/runs.csv` lists every run.

## Status

Nothing is listed in `signoff/pending`. The release bars
(`signoff run signoff/NAME.toml --release`) pass at both levels on the same
build. Known weaknesses, none of which fails a check:

- Mutants that survive the sign-off draws: in the top's draw an equivalent
  one (`request_valid_q` held at 1 inside `voq_read[8]` of
  `u_group2.u_ingress2`, reachable only with a grant to 8) and an arbiter
  column's `open_change[2]` held at 1; in the partition's draw seven, among
  them the VOQ overflow check, which only a cell sent without a credit
  reaches, and extra output buffer reads.
- The top grid meets its 2.0% share by 0.07% on VSS, under sign-off's model
  that draws each partition's whole power at its centre column.
- The clock lands about 23 ps past its 545 ps aim and the interface pairs
  use 19.1 of their 20 ps.

## Running

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it needs (pytest and Tk for the system Python) and runs `make ci`: the model's tests, the arbiter replay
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
| `flow/` | layout scripts per level and stage |
| `tools/` | tool recipes, synthesis script, equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, budgets, clock report, design review |
| `runs/` | run table and records |
| `tests/` | unit benches, test inputs (`tests/cases/`) |
