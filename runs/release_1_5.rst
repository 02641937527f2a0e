Release 1.5 run
===============

``make signoff THREADS=8`` ran on a clean checkout of d1c4ffa with an empty
build folder. It rebuilt the partition and the top with their spare cells
from the RTL to GDS at 908 ps, ran the whole sign-off command with
``--record`` on both base configurations, the project's own checks, the
spare distances, the scan shift of every chain, the four-state runs of the
RTL and of the netlists, the SRAM activity check and the power breakdown,
then made the STATUS change on the routed top, synthesized the patched
sources, ran the whole sign-off command on the ECO's configuration, the own
checks on the changed top and the patched unit benches. The steps::

   PASS final-xbar_group (82 s)
   PASS views-xbar_group (6 s)
   PASS signoff-run-xbar_group (435 s)
   PASS final-xbar_core (172 s)
   PASS signoff-run-xbar_core (912 s)
   PASS spare-distance-xbar_group (2 s)
   PASS spare-distance-xbar_core (1 s)
   PASS own-checks (34 s)
   PASS scan-shift-xbar_group (1 s)
   PASS scan-shift-xbar_core (2 s)
   PASS xstate (1 s)
   PASS xstate-netlist (71 s)
   PASS sram-activity (2 s)
   PASS power-baseline (1 s)
   PASS eco-masks-xbar_core (46 s)
   PASS synth-xbar_core_eco (3 s)
   PASS signoff-run-xbar_core_eco (997 s)
   PASS own-checks-eco (40 s)
   PASS test-spine-eco (1 s)
   PASS test-model-eco (14 s)
   20 passed, 0 failed

A first run on a clean checkout of b06bd5c passed every step but the clock
report of both tops: four interface pairs (``rd_data[340]`` and
``rd_data[361]`` of each copy) were 21.8 to 24.0 ps apart against the 20 ps
bar of design review R6, because the spare base's partition puts some
read-data registers 17 ps after its flop mean while the top's ECO stage
aimed the spine registers at that mean. d1c4ffa aims each spine register at
its own partner, and the run above is the one that counts. Its partition is
the same layout as the first run's, byte for byte.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS xbar_core_eco: 31 passed; not applicable: antenna, rebuilt, record
   FLAT TIMING PASS, CLOCK REPORT PASS, SHARES PASS, OUTLINE CHECK PASS,
   IR SPLIT PASS, view corners: PASS      (base top, and again on the ECO's top)
   spare distance within 30.0 um: PASS    (both levels)
   SCAN PASS        (xbar_group, chains 0-3; xbar_core, chains 0-19)
   XSTATE PASS      (together, core_first, axi_first; RTL and netlists)
   SRAM ACTIVITY PASS
   POWER BREAKDOWN PASS
   map PASS         (the STATUS gate map's taps on the base netlist)

The goals passed: ``period_ns`` 0.908 (at most 0.909) in all three
configurations, ``power_mw`` 78.114 (at most 80.0) for the partition,
``power_mw`` 325.43 and ``own_power_mw`` 12.974 (at most 330.0 and 13.0) for
the base top, ``power_mw`` 325.37, ``own_power_mw`` 12.917, and 0 cells added, removed, resized and moved for the ECO. The fault checks caught every fault
(2 of 2 at the partition, 4 of 4 at each top). Each configuration's release
bars (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) ran on the same build once the whole run had
passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS xbar_core_eco: 32 passed; not applicable: antenna, rebuilt

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT on a 908 ps bench clock)

   ============================== ===================== ======================== ========================
   Figure                         xbar_group            xbar_core                xbar_core_eco
   ============================== ===================== ======================== ========================
   period                         908 ps                908 ps, ``axi_clk``      908 ps
                                                        1.816 ns
   setup, func SS                 +27.6 ps              +37.6 ps                 +37.0 ps
   hold, func and shift FF        +8.3 ps               +1.8 ps                  +1.8 ps
   power (goal)                   78.114 mW (80.0)      325.43 mW (330.0), own   325.37 mW (330.0), own
                                                        cells 12.974 mW (13.0)   cells 12.917 mW (13.0)
   IR drop VDD / VSS (share)      0.412 / 0.395% (1.0%) 0.851 / 1.066% (2.0%)    0.851 / 1.066%
   port registers from the mean   16.0 ps (45.4)        15.9 ps (45.4)           15.8 ps (45.4)
   clock slew at TT, largest      35.9 ps (60)          34.9 ps (60)             34.9 ps (60)
   synthesized, placed cells      15,753, 22,867        18,081, 24,151           17,226, 24,151
   mutants, all / control         29 of 30 / 19 of 20   28 of 30 / 19 of 20      28 of 30 / 19 of 20
   coverage, lines and branches   100%, 100%            100%, 100%               100%, 100%
   throughput, latency            0.990, 15 cycles      0.990, 15 cycles         0.991, 15 cycles
   ============================== ===================== ======================== ========================

The own checks of the base read sign-off's extraction of both levels. Flat
timing: setup +22.2 ps at SS and hold +1.7 ps at FF (shift setup
+5,986.8 ps). The clock report at SS: flops 548.3 to 577.7 ps, the 160 gated
SRAM clock pins 495.4 to 522.2 ps, AXI registers 536.9 to 538.2 ps in
``func`` and 563.1 to 564.5 ps in ``shift``, the spare flops 545.7 to
568.2 ps on ``clk`` and 538.2 to 538.8 ps on ``axi_clk``, block mean 560.2 ps
over every register (561.3 ps over the spine's), skew 79.6 ps in a partition
and 82.2 ps over the block, worst interface pair 17.0 ps. The port registers
lie at most 12.6 ps from their mean at SS and 11.9 ps at FF, and the spare
flops at most 12.3 ps from their clock's, against 45.4 ps. Shares: hold
cells 6.78% of the partition, 1.74% of the top and 5.73% of the block, with
230 and 1,932 port buffers that are delay cells counted apart; LVT 1.96% and
3.73%, SLVT none in the partition and 29 cells (0.12%) at the top. IR split:
sums 1.263% on VDD and 1.461% on VSS against 3%. Spare distances: 16.5 um
(registers) and 20.2 um (logic) in the partition, 27.4 um, 11.6 um
(``axi_clk``) and 27.9 um at the top. The four-state run of the netlists
passed in all three reset orders with every spare flop unknown throughout.

The ECO's top, timed flat with the base partitions on the ECO's sign-off
extraction, gives setup +22.2 ps at SS and hold +1.8 ps at FF. Its clock
report passes with the STATUS flop (``spare_01_flop0``) among the 84 AXI port
registers at 538.7 ps, 1.1 ps from their mean at SS and at FF, and the worst
interface pair at 16.9 ps. IR split: the same 1.263% and 1.461% sums. The
ECO's own figures: 66 pins on other nets, 47 nets rerouted, 613 um of new
wire on M2 to M5, 1,493 shapes added and 176 taken out, all on M1 to M5 and V1
to V4; ``frozen`` found 0 changes in the base layers, ports, pins, pin order,
outline, clock tree and M6 to M9 with V5 to V8, and ``equiv`` and ``rtl``
proved 4,214 registers, 1,178 outputs and 1,216 macro inputs equal to the
patched RTL and its synthesis. The patched bench passed every run on the
patched RTL and on the ECO's netlists (bench 15 of 15, gatesim 24 of 24), and
the patched unit benches of the register file and the model's tests passed.

The block's mean insertion of 560.2 ps misses the tree's aim of 545 +-10 ps,
which no check judges. It stands in ``tb/pending`` with its cause.

Mutant survivors
----------------

The survivors are those of releases 1.3 and 1.4, since no RTL of the base
changed: partition mutants 5 and 103, top mutants 5, 23 and 94, settled by
the per-pin SRAM activity check, the spine bench's counter gate check and
the proofs in ``formal/`` (run record *Release 1.4 run*). The ECO's
configuration mutates the patched RTL and finds the same survivors.

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its checksum
manifest, after ``make path-classes`` on the ECO's top for the budgets page
(the hand-off first stopped in ``scripts/budgets.py``, whose stand-ins for the
timer lacked ``get_cells``; 61469b0 adds them, and no layout source changed).
The top that it hands over is the ECO's: its GDS is edc10c76..., its LEF
ed22d29d..., its netlist c5c9de76..., with its timing views and sign-off's
SPEF. The partition's GDS is 357a3111..., its LEF 575b8e90... and its
netlist d2090e2f..., and its Liberty views are 8c0dee24... (SS),
5f0fab6a... (TT) and 00e7b7bb... (FF). The view corner check passed on both
levels' views, and ``reports/masks.rpt`` names the masks of the change (M1
to M5, V1 to V4). The budget and clock report pages in ``doc/`` and the power
page were generated from this build. They name d1c4ffa as the layout of both
levels, the last commit that changed a source of each.

.. figure:: images/xbar_core_1_5_final.png
   :width: 360

   The base top of the Release 1.5 run. The STATUS change is too small to see
   at this scale.

.. figure:: images/xbar_group_1_5_final.png
   :width: 360

   The partition of the Release 1.5 run.

Open and unchecked
------------------

- The block's mean insertion is 560.2 ps against the aim of 545 +-10 ps
  (``tb/pending``).
- Hold at the top is +1.8 ps in sign-off and +1.7 ps flat.
- The sign-off mutant check still counts five survivors. It reads no own
  check or proof.
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench.
- Timing and IR figures rest on the typical-only SRAM view with its 10%
  derate, and power and IR on the specification's SRAM allowance, so they
  are estimates.
