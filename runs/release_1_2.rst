Release 1.2 run
===============

``make signoff THREADS=8`` ran once on a clean checkout of e2ac4eb with an
empty build folder. It rebuilt the partition and the top from the RTL to
GDS, ran the whole sign-off command with ``--record`` on both
configurations, then the project's own checks, the scan shift of every
chain, the four-state run and the power breakdown. The steps::

   PASS final-xbar_group (150 s)
   PASS views-xbar_group (13 s)
   PASS signoff-run-xbar_group (893 s)
   PASS final-xbar_core (292 s)
   PASS signoff-run-xbar_core (2312 s)
   PASS own-checks (78 s)
   PASS scan-shift-xbar_group (4 s)
   PASS scan-shift-xbar_core (9 s)
   PASS xstate (3 s)
   PASS power-baseline (4 s)
   10 passed, 0 failed

A first run, on 4086fc0, was stopped by hand after the partition's whole
run had passed. Its release-bar run had been started without ``--out``, so
it emptied ``build/signoff/xbar_group`` while the top's run still needed it
for the partition's power and the levels check. The run above started again
from an empty build folder. e2ac4eb differs from 4086fc0 only in the design
review, and the partition's DEF, netlist and views of both runs are equal.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK REPORT PASS
   SHARES PASS
   OUTLINE CHECK PASS
   IR SPLIT PASS
   own checks: 5 passed, 0 failed
   SCAN PASS        (xbar_group, chains 0-3; xbar_core, chains 0-19)
   XSTATE PASS      (together, core_first, axi_first)

The partition's ``faults`` check planted both SRAM clock faults in copies
of the project, and the bench caught each in its first run::

   sram_clock_low_phase: caught by bench:run/test=workload: BENCH FAIL, after: ERROR cycle 10:
       ingress 0 VOQ: SRAM write clock rose 1 times while clk was low
   sram_clock_dropped: caught by bench:run/test=workload: BENCH FAIL, after: ERROR cycle 87:
       group 1 buffer 15: SRAM write enable high at the rising edge of cycle 86, but its clock
       rose 0 times while clk was high

Each configuration's release bars (``signoff run signoff/NAME.toml
--release --out build/signoff/NAME.release``) ran on the same build once its
whole run had passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The spine's unit benches, which CI runs and ``make signoff`` does not, still
expected the release 1.0 reset value of PORT_ENABLE. A CI run on da880db
failed ``test-spine`` on it ("read 0x000: 0x00000000/0, expected
0x0000ffff/0"), and 49d1ec8 brought their reset-value checks to 0. No
source that the run above read changed.

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT)

   ============================== ===================== =====================
   Figure                         xbar_group            xbar_core
   ============================== ===================== =====================
   setup, func SS                 +66.8 ps              +46.6 ps
   hold, func and shift FF        +9.7 ps               +7.2 ps
   IR drop VDD / VSS (share)      0.671 / 0.625% (1.0%) 1.542 / 1.933% (2.0%)
   synthesized, placed cells      15,595, 21,426        16,928, 22,293
   mutants, all / control         29 of 30 / 19 of 20   30 of 30 / 19 of 20
   coverage, lines and branches   100%, 100%            100%, 100%
   bench throughput, latency      0.990, 15 cycles      0.990, 15 cycles
   power on the workload          141.6 mW              579.4 mW
   DRC violations                 0                     0
   ============================== ===================== =====================

The bench's workload run is 82 cycles longer than in release 1.1 (5,454
against 5,372), because every port now starts paused and the run first
writes PORT_ENABLE. Its throughput is that of release 1.1's patched bench.
The partition's power fell from 141.70 to 141.63 mW over the longer run.

.. table:: Own checks, on sign-off's SPEF of both levels

   ======================================== ================================================
   Check                                    Figure
   ======================================== ================================================
   flat setup, func and shift at SS         +46.0 ps and +6,040.7 ps
   flat hold, func and shift at FF          +9.2 ps in both
   port references, every register and      549.2 and 547.8 ps at SS (1.4 ps apart)
   the spine's alone
   insertion, every flop and SRAM pin       491.4 to 564.1 ps (cap 595), AXI 548.6 to
                                            553.0 ps (cap 714)
   port registers                           536.9 to 561.8 ps (window 495 to 595)
   skew in a partition, across the block    61.2 ps (80), 72.7 ps (100)
   interface pairs (design review R6)       15.0 ps at most (20)
   hold cells, SLVT                         5.63% partition, 1.20% top, 4.70% block;
                                            SLVT 50 cells, 0.05%
   partition outline                        120.096 x 144.180 um (1.20), 47.4%, channels
                                            2.70 um
   IR split, VDD / VSS                      2.213 / 2.558% of 3%
   ======================================== ================================================

The block mean of 549.2 ps is 4.2 ps past the 545 ps aim, within its 10 ps.
The west partitions' flops average 555.1 ps and the east ones' 543.6 ps.

The partition
-------------

The partition's sources did not change, and its layout is that of release
1.1. Against the release 1.1 build (``make signoff`` on 717c3ba):

.. table:: Partition files against release 1.1 (SHA-256, first 8 digits)

   ================ ========== ========== =========================================
   File             1.1        1.2        Note
   ================ ========== ========== =========================================
   DEF              d8496d78   d8496d78   equal, that of 8253a4e
   netlist          454f07a3   454f07a3   equal
   LEF              75ad4a45   75ad4a45   equal
   Liberty SS       138bc84a   138bc84a   equal
   Liberty TT       e35e8f10   e35e8f10   equal
   Liberty FF       18a7162d   18a7162d   equal
   GDS              318856c9   4377910d   804 bytes differ, all in the date stamps
                                          of the library and structure records.
                                          ``scripts/gds_compare.py`` finds the
                                          layouts equal
   ================ ========== ========== =========================================

``scripts/gds_compare.py`` compares cells, layers, shapes and instances. On
the partition against the top's GDS it prints ``GDS DIFFER`` and exits 1.

Testbench, mutants and proofs
-----------------------------

The bench checks each SRAM clock pin against the accesses sampled at
``clk`` (run record *Testbench ready for gated SRAM clocks*), keeps a model
of every output buffer's column (run record *Column close and reopen
timing in the testbench*), and prints the SRAM activity of the workload::

   SRAM activity VOQ read: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity VOQ write: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity output buffer read: 1.000 edges, 0.248 accesses per cycle per macro
   SRAM activity output buffer write: 1.000 edges, 0.250 accesses per cycle per macro
   column model: 80000 grants checked against open columns, 16 closes and 16 reopens

.. table:: Former survivors

   ================ ======================================= ==============================================
   Draw, mutant     Change                                  Settled by
   ================ ======================================= ==============================================
   partition 5      ``wclk`` of a VOQ SRAM inverted         SRAM clock check, still caught
   partition 6, 103 ``read_valid_q`` of slices 3 and 5 at 1 proofs ``formal/slice_read_valid.sby`` and
                                                            ``formal/spine_read_window.sby`` (no port
                                                            changes in func); still drawn as survivors
   top 34           ``open_change[2]`` of column 8 at 1     column model, caught by ``egress_backpressure``
   top 93           ``request_valid_q`` at 1 in             proof ``formal/ingress_request_valid.sby``
                    ``voq_read[8]`` of ``u_ingress2``       with ``arbiter_idle_grant`` and
                                                            ``reset_chain``; still drawn as a survivor
   ================ ======================================= ==============================================

The sign-off command does not read the proofs, so its scores count 6, 103
and 93 as survivors. ``make formal`` runs the six proofs in about 20 s, and
CI runs it beside its other steps.

Power and hold cells
--------------------

The *Kassel-XBAR power baseline* page was generated from this run's
sign-off folders. The SRAM clock pins take 107.6 mW of the partition's
141.6 mW, and the top's own cells 12.9 mW of the core's 579.4 mW. The top
holds 596 hold cells by the flow's count (1.22%) and 589 by the shares
check (1.20%), none of them in front of an egress data output (run record
*Hold cells of the top*).

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its checksum
manifest. The top's GDS is 6baabd9a..., its LEF 04dcf60e..., the partition's
GDS 4377910d... The budget and clock report pages in ``doc/`` were generated
from this build. They name both layouts 13ffc68, the last commit that changed
a source of either level (the make include of the synthesis recipes, which
lost the ECO's synthesis target). The partition's DEF is that of 8253a4e and
the top's was built from the sources of 0b94d3b.

Open and unchecked
------------------

- The sign-off mutant check still counts partition mutants 6 and 103 and top
  mutant 93 as survivors. The proofs hold in functional mode only, from a
  core reset on. The spine's read window is proved by an observer written
  from the spine's RTL, and the fuller two-spine proof did not finish within
  45 minutes (run record *Proofs of the mutant survivors*).
- The top grid holds its 2.0% share by 0.07% on VSS, under sign-off's model
  that draws each partition's power at its centre column.
- The route stage's hold repair pads narrow endpoints whenever none is under
  its margin, so the top's hold-cell count can jump on a later layout.
- Timing and IR figures rest on the typical-only SRAM view with its 10%
  derate and are estimates. The power figures rest on the same views and the
  specification's allowance.

.. image:: images/xbar_core_final_1_2.png
