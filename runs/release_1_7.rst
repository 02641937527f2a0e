Release 1.7 run
===============

``make signoff THREADS=8`` ran on a clean checkout of 323c0e2 with an empty
build folder. It rebuilt the partition on its 118.368 x 141.480 um outline
and the top on its 305.424 x 290.520 um die from the RTL to GDS at 908 ps,
ran the whole sign-off command with ``--record`` on both configurations,
then the project's own checks, the spare distances, the scan shift of every
chain, the four-state runs of the RTL and of the netlists, the SRAM activity
check and the power breakdown::

   PASS final-xbar_group (290 s)
   PASS views-xbar_group (8 s)
   PASS signoff-run-xbar_group (511 s)
   PASS final-xbar_core (310 s)
   PASS signoff-run-xbar_core (1054 s)
   PASS spare-distance-xbar_group (3 s)
   PASS spare-distance-xbar_core (2 s)
   PASS own-checks (47 s)
   PASS scan-shift-xbar_group (1 s)
   PASS scan-shift-xbar_core (3 s)
   PASS xstate (1 s)
   PASS xstate-netlist (32 s)
   PASS sram-activity (3 s)
   PASS power-baseline (2 s)
   14 passed, 0 failed

Three earlier runs of the same command on clean checkouts did not become the
release:

- 9a5e5f7: 13 of 14 steps passed, with SIGNOFF PASS at both levels. The
  clock report failed: block skew 102.2 ps against 100, and interface pairs
  up to 25.3 ps at SS against 20. The partition's clock buffer sizing had
  put its flop mean 7 ps later on the new outline and its SRAM pins up to
  71.8 ps ahead, so 59b331f dropped that step.
- 59b331f: stopped once the top was laid out, because the flow's own clock
  report read pairs of 24.5 ps at SS (block skew 85.4 ps). Boundary
  registers that the leaf trim left early at one corner and late at the
  other had no spine partner that follows both, so 017b01b trims every leaf
  more than 3 ps off the mean.
- 017b01b: 14 of 14 steps passed, with SIGNOFF PASS at both levels, but
  setup at the top was +18.4 ps and flat +18.6 ps against the release's
  target of +20 ps, which no check judges. The top's hold repair had padded
  endpoints that met its margin (3,427 hold cells), four of them on the
  ``egr11_credit`` input. 323c0e2 gives the top the partition's repair,
  which pads only endpoints under the margin, and aims its ECO at 8 ps.

The partition of the run above is the same layout as that of 017b01b (the
final DEFs are equal byte for byte).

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

The goals passed: ``die_area_um2`` 16,746.7 um2 (15,800 to 16,800) for the
partition and 88,731.8 um2 (at most 88,900) for the top, ``period_ns`` 0.908
(at most 0.909) at both levels, ``power_mw`` 77.54 (at most 80) for the
partition, ``power_mw`` 322.81 and ``own_power_mw`` 12.656 (at most 330 and
13.0) for the top, throughput 0.991 and latency 15 cycles. The release bars
(``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``)
ran on the same build once the whole run had passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt

With ``--release`` the ``record`` check compares the run's figures with
``runs/signoff.csv`` as the whole run wrote it, and passed on both (18 and
20 figures).

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT on a 908 ps bench clock)

   ================================ ======================== ============================
   Figure                           xbar_group               xbar_core
   ================================ ======================== ============================
   outline or die                   118.368 x 141.480 um,    305.424 x 290.520 um,
                                    16,746.7 um2 (1.6:       88,731.8 um2 (1.6: 91,237)
                                    17,315), 48.26%
   setup, func SS                   +41.1 ps (1.6: +36.4)    +21.9 ps (1.6: +30.7)
   hold, func and shift FF          +7.5 ps (1.6: +11.2)     +7.3 ps (1.6: +10.5)
   power (goal)                     77.54 mW (80.0)          322.81 mW (330.0), own
                                                             cells 12.656 mW (13.0)
   IR drop VDD / VSS (limit)        0.393 / 0.410% (1.0%)    1.112 / 0.997% (2.0%)
   clock slew at TT, largest        34.6 ps (60)             49.7 ps (60)
   synthesized, placed cells        15,018, 18,363           16,315, 22,901
   cells and taps (breakdown)       2,944.1 um2 (1.6:        3,387.8 um2 (1.6: 3,414.6)
                                    3,287.6)
   hold cells                       450, 39.8 um2, 1.41%     502, 33.5 um2, 1.06%
   mutants, all / control           29 of 30 / 19 of 20      28 of 30 / 19 of 20
   coverage, lines and branches     100%, 100%               100%, 100%
   ================================ ======================== ============================

Flat timing on the hand-off SPEF: setup +20.1 ps at SS on the input
``ing9_valid`` into ``u_group2``'s ``port_valid_q``, and hold +7.3 ps at FF
in both modes on the scan input of a spine midline register. Each
partition copy's own paths hold +8.1 ps flat, on a VOQ write-data input.

The clock report at SS: the block mean is 544.2 ps over every register and
547.9 ps over the spine's (315.5 and 310.7 ps at FF). Skew is 71.6 ps
within a partition and 77.8 ps over the block. The boundary registers lie
-5.4 to +6.9 ps from their copy's flop mean at SS and -5.4 to +4.7 ps at FF.
The worst interface pair is 17.8 ps at SS (``rd_en[8]`` of ``u_group3``)
and 15.7 ps at FF (``rd_en[14]`` of ``u_group2``). The port registers lie at
most 11.9 ps from their mean at SS and 17.0 ps at FF, and the spare flops at
most 26.6 ps, against 45.4 ps.

Shares: hold cells 1.41% of the partition's cell area, 1.06% of the top's
and 1.33% of the block's; LVT 3.76% and 6.20%, SLVT 0.27% and 0.91%.
Outline: 118.368 x 141.480 um (1.195 tall to 1 wide), 48.3% by the outline
check, channels 3.24 um, each column's origins 144.72 um (67 steps) apart.
IR split: sums 1.506% on VDD and 1.408% on VSS against 3%. Spare
distances: 18.1 um (registers) and 19.9 um (logic) in the partition; 27.3 um,
18.9 um (``axi_clk``) and 28.0 um at the top.

Clock trees
-----------

::

   xbar_group
   [INFO CTS-0010]  Clock net "clk" has 4086 sinks.
   [INFO CTS-0018]     Created 290 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 7.
   [INFO CTS-0901]  Latency 246.3 - 261.3 ps, skew 15.0 ps, largest slew at a register 44.8 ps, wire 6831 um
   leaf trim: 91 flavor changes on 205 leaves and 27 buffers above them, worst flop 37.5 ps from the mean before, 16.8 ps after
   scan chain lengths by clock: 1025 1026 1025 1026
   final: mean of flops 245.7 ps at SS, 145.6 ps at FF; views L_p 224.2 ps at SS, 138.7 ps at FF

   xbar_core
   [INFO CTS-0018]     Created 280 clock buffers.
   trunk: 3 stages, first measured at 37.3 ps, 118.0 ps of 125.6 ps
   leaf buffers delayed: 24 of 98, registers moved to another leaf: 85
   ECO stage: leaf buffers delayed: 58 of 97, registers moved: 21
   trunk stage clock_trunk6178 takes BUFx4_ASAP7_75t_SL, block mean 544.8 ps

The partition's flop mean is 20 ps later than in release 1.6 (225.6 ps),
because the tree builder gave the new outline a tree of 290 buffers and 7
levels. The views carry that, and the top's trunk and spine delays take it
up. The spine's delayed leaves rose from 31 to 82 (24 in the tree stage and
58 in the ECO stage), since every spine register aims at its own partner at
SS and FF and the partition's SS and FF latencies now differ by more.

Targets of the release
----------------------

.. table:: Release 1.7 targets on sign-off's extraction (this run)

   ============================================= ======================== ======================== ===
   Figure                                        release 1.6              this run                 met
   ============================================= ======================== ======================== ===
   partition outline, goal 15,800 to 16,800 um2  17,315 um2, 48.7%        16,746.7 um2, 48.26%     yes
   routed trial at most 48%                      none                     48.25% (508a13d)         no
   die, goal at most 88,900 um2                  91,237 um2               88,731.8 um2             yes
   partition cells and taps, about 2,900 um2     3,287.6 um2              2,944.1 um2              no
   setup at SS, level / level / flat, +20 ps     +36.4 / +30.7 / +29.0 ps +41.1 / +21.9 / +20.1 ps yes
   hold at FF, level / level / flat, +5 ps       +11.2 / +10.5 / +10.5 ps +7.5 / +7.3 / +7.3 ps    yes
   hold cells under 10%, partition about 250 um2 8.60%, 272 um2           1.41%, 39.8 um2          yes
   block mean 545 +-5 ps                         544.5 ps                 544.2 ps                 yes
   boundary registers within 10 ps               -5.7 to +8.1 ps          -5.4 to +6.9 ps          yes
   skew within a partition / block, 76 / 90 ps   63.7 / 72.1 ps           71.6 / 77.8 ps           yes
   interface pairs, 20 ps per instance           11.7 / 9.6 ps            17.8 / 15.7 ps           yes
   power 80 / 330 / 13.0 mW                      77.92 / 324.61 / 12.934  77.54 / 322.81 / 12.656  yes
   IR per rail, 1.0% + 2.0%                      VDD 1.259, VSS 1.389%    VDD 1.506, VSS 1.408%    yes
   spares 28 / 16, every one unused, 30 um       yes                      yes                      yes
   ============================================= ======================== ======================== ===

The two misses stand in ``tb/pending`` as one row: the outline was kept at
the specification's 16,800 um2 rather than widened to meet 48% on the trial.

Hand-off
--------

``make handoff`` on the same build wrote the hand-off to ``build/handoff``
(30 files with a checksum manifest), and its view corner check passed at both
levels. The budgets page and the clock report are committed as
``doc/budgets.rst`` and ``doc/clock_report.rst``. Checksums of the layouts::

   ba6355dfb78990e7...  xbar_group/xbar_group.gds
   14882db6d6308fa4...  xbar_group/xbar_group.lef
   2700a92c13622da1...  xbar_group/xbar_group.v
   03732284e686d970...  xbar_core/xbar_core.gds
   b20f8f98b81ded92...  xbar_core/xbar_core.lef
   5ec1cd7f05452bdd...  xbar_core/xbar_core.v

.. figure:: images/xbar_group_1_7_final.png

   The partition of the Release 1.7 run, routed.

.. figure:: images/xbar_core_1_7_final.png

   The top of the Release 1.7 run, routed.
