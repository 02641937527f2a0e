Release 1.6 run
===============

``make signoff THREADS=8`` ran on a clean checkout of 49e90eb with an empty
build folder. It rebuilt the partition and the top from the RTL, which now
holds STATUS, to GDS at 908 ps, ran the whole sign-off command with
``--record`` on both configurations, then the project's own checks, the
spare distances, the scan shift of every chain, the four-state runs of the
RTL and of the netlists, the SRAM activity check and the power breakdown.
The steps::

   PASS final-xbar_group (129 s)
   PASS views-xbar_group (7 s)
   PASS signoff-run-xbar_group (462 s)
   PASS final-xbar_core (296 s)
   PASS signoff-run-xbar_core (1088 s)
   PASS spare-distance-xbar_group (2 s)
   PASS spare-distance-xbar_core (2 s)
   PASS own-checks (43 s)
   PASS scan-shift-xbar_group (1 s)
   PASS scan-shift-xbar_core (3 s)
   PASS xstate (1 s)
   PASS xstate-netlist (90 s)
   PASS sram-activity (3 s)
   PASS power-baseline (2 s)
   14 passed, 0 failed

Two earlier runs of the same command on clean checkouts did not become the
release:

- 0aae022: 13 of 14 steps passed. The top's sign-off failed its
  ``own_power_mw`` goal at 13.22 mW against 13.0, because the tree builder
  had sized the top's leaf buffers for far less slew than the limit. From
  a54b700 each tree buffer takes the smallest size that keeps its loads'
  slew within 50 ps and their arrival within 6 ps (run record *Clock and
  hold margins of release 1.6*).
- a54b700: 14 of 14 steps passed, with SIGNOFF PASS at both levels (the
  partition at +36.4 ps setup, +11.2 ps hold and 77.92 mW; the top at
  +25.8 ps, +10.6 ps, 324.62 mW and 12.938 mW of its own). Flat setup was
  only +6.6 ps at SS, on ``egr7_valid``, against the release's target of
  +20 ps, which no check judges. Threshold recovery had taken the cells
  between ``egress_valid_q`` and the port back to RVT against the top's own
  timing. 7b7cbf8 keeps those cones' cells, and 49e90eb only adds notes to
  the flow's README.

The partition of the run above is the same layout as that of the a54b700
run: its sign-off figures are identical.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
   FLAT TIMING PASS, CLOCK REPORT PASS, SHARES PASS, OUTLINE CHECK PASS,
   IR SPLIT PASS, view corners: PASS
   spare distance within 30.0 um: PASS    (both levels)
   SCAN PASS        (xbar_group, chains 0-3; xbar_core, chains 0-19)
   XSTATE PASS      (together, core_first, axi_first; RTL and netlists)
   SRAM ACTIVITY PASS
   POWER BREAKDOWN PASS

The goals passed: ``period_ns`` 0.908 (at most 0.909) at both levels,
``power_mw`` 77.92 (at most 80) for the partition, ``power_mw`` 324.61 and
``own_power_mw`` 12.934 (at most 330 and 13.0) for the top, throughput
0.991 and latency 15 cycles. The fault checks caught every fault (2 of 2 at
the partition, 4 of 4 at the top). Each configuration's release bars
(``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) ran on the same build once the whole run had
passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt

With ``--release`` the ``record`` check compares the run's figures with
``runs/signoff.csv`` as the whole run wrote it, and passed on both (16 and
20 figures).

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT on a 908 ps bench clock)

   ================================ ======================== ============================
   Figure                           xbar_group               xbar_core
   ================================ ======================== ============================
   period                           908 ps                   908 ps, ``axi_clk`` 1.816 ns
   setup, func SS                   +36.4 ps (1.5: +27.6)    +30.7 ps (1.5: +37.6)
   hold, func and shift FF          +11.2 ps (1.5: +8.3)     +10.5 ps (1.5: +1.8)
   power (goal)                     77.92 mW (80.0)          324.61 mW (330.0), own
                                                             cells 12.934 mW (13.0)
   IR drop VDD / VSS (limit)        0.325 / 0.325% (1.0%)    0.934 / 1.063% (2.0%)
   port registers from their mean,  6.4 / 10.1 ps (45.4)     14.5 / 8.3 ps (45.4)
   func SS / FF
   the same, shift SS               20.5 ps (500)            16.6 ps (500)
   clock slew at TT, largest        26.7 ps (60)             42.0 ps (60)
   synthesized, placed cells        15,753, 24,086           17,226, 23,423
   mutants, all / control           29 of 30 / 19 of 20      28 of 30 / 19 of 20
   coverage, lines and branches     100%, 100%               100%, 100%
   throughput, latency              0.991, 15 cycles         0.991, 15 cycles
   ================================ ======================== ============================

Setup at the partition is on an arbiter path (``slot_row_q[2]`` to
``free_q[50]``), and at the top on the ingress input ``ing15_data[59]`` into
``u_group3``. Hold at the partition is on a shift path from
``spare_13_flop1`` to ``u_arbiter.ungranted_q[474]`` (+11.2 ps) and in
``func`` on ``u_ingress0.port_data_q[15]`` to ``port_data_q[20]``
(+12.5 ps); at the top it is on the scan input of
``u_spine.gen_egress[13].midline_data_q[36]`` from
``gen_egress[12].midline_data_q[60]`` (+10.5 ps) in both modes.

The own checks read sign-off's extraction of both levels (the hand-off
SPEF). Flat timing: setup +29.0 ps at SS, on the input ports, and hold
+10.5 ps at FF in both modes, on the same spine scan input as above. Each
partition copy's own paths hold +12.6 ps flat (+12.5 ps in its own
sign-off), and the interface paths +63.8 ps or more. The worst flat hold
path of each class at FF::

   spine internal   10.5  u_spine.gen_egress[12].midline_data_q[60] -> u_spine.gen_egress[13].midline_data_q[36]/SI
   u_groupN inside  12.6  u_groupN/u_ingress0.port_data_q[15] -> u_groupN/u_ingress0.port_data_q[20]/SI
   input ports      19.5  scan_in[18] -> u_spine.rd_en_q[19]/SI (shift)
   output ports     22.4  u_spine.gen_egress[15].egress_data_q[12] -> egr15_data[12] (shift)
   u_group1 to spine 63.8 u_group1/gen_slice[11].u_slice.rd_data_q[18] -> u_spine.gen_egress[11].egress_data_q[18]
   spine to u_group3 78.2 u_spine.rd_en_q[63] -> u_group3/gen_slice[15].u_slice.rd_en_q

The clock report at SS: partition flops and SRAM clock pins 486.4 to
550.8 ps with the copies' flop means at 543.4 to 544.2 ps, the spine's flops
529.8 to 558.5 ps (mean 546.5 ps), AXI registers 541.4 to 543.8 ps in
``func`` and 543.7 to 546.1 ps in ``shift``. The block mean is 544.5 ps over
every register and 546.4 ps over the spine's (312.7 and 308.8 ps at FF).
Skew is 63.7 ps within a partition and 72.1 ps over the block. The boundary
registers of each copy lie -5.7 to +6.2 ps from its flop mean at SS and -5.7
to +8.1 ps at FF (``port_enable_q[3]``). The worst interface pair is 11.7 ps
at SS (``rd_data[928]`` of ``u_group1`` and ``u_group3``) and 9.6 ps at FF.
The port registers lie at most 14.1 ps from their mean at SS and 10.2 ps at
FF (``egress_valid_q[15]`` and ``[10]``), and the spare flops at most
22.6 ps from their clock's port registers, against 45.4 ps.

Shares: hold cells 8.60% of the partition's cell area, 1.34% of the top's
and 7.13% of the block's, with 237 and 1,949 port buffers that are delay
cells counted apart; LVT 1.81% and 5.75%, SLVT 0.17% and 0.49%. Outline:
120.096 x 144.180 um (1.201 tall to 1 wide), 48.7%, channels 2.70 um. IR
split: sums 1.259% on VDD and 1.389% on VSS against 3%. Spare distances:
16.5 um (registers) and 20.2 um (logic) in the partition; 27.6 um, 24.8 um
(``axi_clk``) and 28.4 um at the top. The four-state run of the netlists
passed in all three reset orders, with all 256 spare flops unknown
throughout and no port depending on them, and equivalence proves every
register and output of both levels equal to the RTL, so no spare cell is
used.

Clock tree
----------

The tree builder's lines, and the figures that the clock stages report on
top of them (the run record *Clock and hold margins of release 1.6* gives
the steps that led there)::

   xbar_group
   [INFO CTS-0010]  Clock net "clk" has 4086 sinks.
   [INFO CTS-0018]     Created 337 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 6.
   [INFO CTS-0901]  Latency 227.6 - 238.9 ps, skew 11.3 ps, largest slew at a register 37.3 ps, wire 7134 um
   spare clock gates on leaf inputs: 28, gate 29.8 ps, spare flops at most 12.1 ps from the flop mean in func_SS
   leaf trim: 99 flavor changes on 218 leaves and 48 buffers above them, worst flop 19.9 ps from the mean before, 11.4 ps after
   final: mean of flops 225.6 ps at SS, 130.4 ps at FF; views L_p 212.5 ps at SS, 126.5 ps at FF

   xbar_core
   [INFO CTS-0010]  Clock net "clk" has 4234 sinks.
   [INFO CTS-0018]     Created 387 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 10.
   [INFO CTS-0901]  Latency 135.6 - 380.9 ps, skew 245.4 ps, largest slew at a register 46.5 ps, wire 8302 um
   clock buffers made smaller: 126
   trunk: 3 stages, first measured at 37.9 ps, 118.8 ps of 128.1 ps
   leaf buffers delayed: 29 of 126
   registers moved to another leaf: 0
   block mean 551.7 ps before the trunk flavors, 540.9 ps after (target 545 ps)
   ECO stage: leaf buffers delayed: 2 of 126
   ECO stage: block mean flop latency 545.0 ps after the trunk flavors

The builder's skew at the top is before the trunk, branch and leaf delays,
which are the flow's own. The spine has 31 delayed leaves (29 in the tree
stage, 2 in the ECO stage) against 14 in release 1.5. Release 1.5 aimed the
spine at the partition's mean and judged the pairs at SS; release 1.6 aims
each spine register at its own partner at SS and FF together, which the
partition's leaf trim moved by a few ps each, so more leaves need a cell.
The pairs came to 11.7 ps at SS and 9.6 ps at FF, against 17.0 ps in 1.5.

Targets of the release
----------------------

.. table:: Release 1.6 targets on sign-off's extraction (this run)

   ============================================= ====================== =========================== ====
   Figure                                        release 1.5            this run                    met
   ============================================= ====================== =========================== ====
   block mean flop insertion at SS               560.2 ps               544.5 ps                    yes
   boundary registers from the partition's mean  up to 17 ps            -5.7 to +6.2 ps SS, -5.7    yes
                                                                        to +8.1 ps FF
   skew within a partition / across the block    79.6 / 82.2 ps         63.7 / 72.1 ps              yes
   interface pairs, per instance                 17.0 ps                11.7 ps SS, 9.6 ps FF       yes
   hold at FF, partition / top / flat            +8.3 / +1.8 / +1.7 ps  +11.2 / +10.5 / +10.5 ps    yes
   setup at SS, partition / top / flat           +27.6 / +37.6 / +22.2  +36.4 / +30.7 / +29.0 ps    yes
   hold cells, partition / top                   6.78% / 1.74%          8.60% / 1.34%               yes
   insertion cap, flops and SRAM pins / AXI      595 / 714 ps           558.5 / 546.1 ps at most    yes
   port registers, 495 to 595 ps and within      yes                    532.0 to 555.6 ps, 14.1 ps  yes
   45.4 ps of their mean
   power, partition / core / top's own cells     78.114 / 325.43 /      77.920 / 324.61 /           yes
                                                 12.974 mW              12.934 mW
   spares, clusters and distance                 28 and 16, 30 um       28 and 16, unused, 28.4 um  yes
   ============================================= ====================== =========================== ====

The block mean is within 0.5 ps of 545 ps, so the ``clock-aim`` row of
``tb/pending`` is closed.

Two port-register figures
-------------------------

Sign-off's ``port_skew`` and the own clock report measure different sets,
and the tables above give both. Sign-off times each level alone and, per
mode, corner and clock, takes every register on a path to or from a port
against the mean of those registers. In ``shift`` every scan flop is on a
path to ``scan_out``, so the set is nearly every flop, spare flops
included. The worst is ``spare_00_flop0`` 20.5 ps before the partition's
mean, and at the top ``u_spine.gen_counter[9].egr_high_q[14]`` 16.6 ps
before the spine's, against a ``shift`` bar of 500 ps. In ``func``
sign-off reads 6.4 ps (SS) and 10.1 ps (FF) at the partition and 14.5 ps
and 8.3 ps at the top. Release 1.5's 16.0 ps was the same ``shift``
figure. The own clock report works on the flat block: it pools the block's
own port registers, the 1,200 ingress registers of the four copies and the
1,056 egress registers of the spine, against their common mean (546.0 ps at
SS), and gives the spare flops a row of their own. Its worst is
``egress_valid_q[15]`` 14.1 ps early, the same register that sign-off's
``func`` figure at the top names.

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its checksum
manifest of 30 files: both levels' GDS, LEF, netlist, Liberty views and
sign-off SPEF at SS, TT and FF, the SDC of both modes, and the budgets,
clock report, clock sinks, interface pairs and view corner reports. The
view corner check passed on both levels' views (the partition's
clock-to-output of ``buf_wr[0]`` at FF 232.7, TT 307.8 and SS 442.6 ps; the
top's ``axi_arready`` at 371.8, 511.8 and 762.6 ps). Checksums (first eight
hex digits of SHA-256)::

   xbar_group.gds c8634bb6   xbar_group.lef ed10ee5d   xbar_group.v c263fc11
   xbar_group_SS.lib 5410ec9b   xbar_group_TT.lib 20c857d5   xbar_group_FF.lib d1a47ad4
   xbar_core.gds 053a066a    xbar_core.lef 6f6d8b46    xbar_core.v d0de99e9
   xbar_core_SS.lib c54199a7    xbar_core_TT.lib 1558d3d3    xbar_core_FF.lib 94b8d990

The budget, clock report and power pages in ``doc/`` were generated from
this build. The first two name a54b700 as the partition's layout and
7b7cbf8 as the top's, the last commits that changed a source of each.

.. figure:: images/xbar_core_1_6_final.png
   :width: 360

   The top of the Release 1.6 run.

.. figure:: images/xbar_group_1_6_final.png
   :width: 360

   The partition of the Release 1.6 run.

Mutant survivors
----------------

The survivors are those of release 1.5: partition mutants 5 and 103, top
mutants 5, 23 and 94. STATUS in the register file brought none (run record
*STATUS in the sources*), and the mutants of its logic are caught by the
bench. Mutant 5 of either level inverts a VOQ clock gate's test enable and
is settled by the per-pin SRAM activity check, top mutant 23 holds a counter
gate open and is settled by the spine bench's counter gate check, and
partition mutant 103 and top mutant 94 are settled by the proofs in
``formal/`` (run record *Release 1.4 run*). The sign-off mutant check
counts all five as survivors, since it reads no own check or proof.

Open and unchecked
------------------

- Spine leaf delays rose from 14 to 31. The pairs are tighter, but each
  delayed leaf is an SLVT BUFx2 or two, and the spine's tree carries more
  unshared path on the spine side of a pair.
- Some of the release's targets are read from the reports and judged by no
  check: flat setup of +20 ps (the a54b700 run passed every check at
  +6.6 ps), hold of +5 ps, the block mean of 545 +-5 ps, and skews of 76
  and 90 ps, where the clock report checks the specification's 80 and
  100 ps.
- The sign-off mutant check still counts five survivors.
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench.
- Timing and IR figures rest on the typical-only SRAM view with its 10%
  derate, and power and IR on the specification's SRAM allowance, so they
  are estimates.
