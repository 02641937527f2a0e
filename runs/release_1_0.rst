Release 1.0 run
===============

``make signoff THREADS=8`` ran once on a clean checkout of fd9208a with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
whole sign-off command on each with ``--record``, and then the project's own
checks, the scan shift of every chain and the four-state reset check. It
took 67 minutes. Every step passed::

   PASS final-xbar_group (190 s)
   PASS views-xbar_group (17 s)
   PASS signoff-run-xbar_group (966 s)
   PASS final-xbar_core (268 s)
   PASS signoff-run-xbar_core (2479 s)
   PASS own-checks (66 s)
   PASS scan-shift-xbar_group (8 s)
   PASS scan-shift-xbar_core (42 s)
   PASS xstate (1 s)
   9 passed, 0 failed

The layouts are those of the flow at 8253a4e (partition) and 868cb5b (top);
later commits up to fd9208a change documents, the testbench and sign-off's
configuration, not the layout scripts.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK REPORT PASS
   SHARES PASS
   OUTLINE CHECK PASS
   IR SPLIT PASS
   own checks: 5 passed, 0 failed
   SCAN PASS        (xbar_group, chains 0-3 in each copy; xbar_core, chains 16-19)
   XSTATE PASS      (together, core_first, axi_first)

The release bars (``signoff run signoff/NAME.toml --release``) were then
applied to the same build::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the top's release run the ``record`` check compared its figures with the
rows that the whole run had written to ``runs/signoff.csv`` (19 of 19
items).

Figures
-------

.. table:: Release run, both levels (SS 0.63 V 100 C and FF, 5% OCV)

   ======================================== ======================== ========================
   Figure                                   xbar_group               xbar_core
   ======================================== ======================== ========================
   setup, func SS (sign-off)                +66.8 ps                 +59.2 ps
   hold, func and shift FF (sign-off)       +9.7 ps                  +11.1 ps
   IR drop VDD / VSS (share)                0.671 / 0.625% (1.0%)    1.543 / 1.934% (2.0%)
   utilization, die area                    47.4%, 17,315 um2        81.1%, 91,237 um2
   synthesized cells, placed cells          15,595, 21,426           16,912, 22,543
   mutants killed, all / control            26 of 30 / 17 of 20      29 of 30 / 19 of 20
   bench throughput, latency                0.991, 15 cycles         0.991, 15 cycles
   DRC markers judged                       0                        0
   ======================================== ======================== ========================

.. table:: Own checks on the release layouts

   ======================================== ================================================
   Check                                    Figure
   ======================================== ================================================
   flat setup, func and shift at SS         +49.5 ps and +6,070.7 ps
   flat hold, func and shift at FF          +9.7 ps in both
   port references, every register and      574.4 and 567.8 ps at SS (6.7 ps apart)
   the spine's alone
   insertion, every flop and SRAM pin       521.1 to 587.3 ps (limit 595), AXI 562.7 to
                                            570.5 ps (limit 714)
   port registers                           561.9 to 581.4 ps (window 495 to 595)
   skew in a partition, across the block    61.2 ps (80), 66.1 ps (100)
   interface pairs (design review R6)       19.1 ps at most (20)
   hold cells, SLVT                         5.63% partition, 1.30% top, 4.72% block;
                                            SLVT 27 cells, 0.02%
   partition outline                        120.096 x 144.180 um (1.20), 47.4%, channels
                                            2.70 um
   IR split, VDD / VSS                      2.214 / 2.559% of 3%
   ======================================== ================================================

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its
checksum manifest. The files that sign-off judged are the ones handed over:
the manifest's SHA-256 of the partition's GDS (2be28c58...), LEF
(75ad4a45...) and Liberty views (SS 138bc84a..., TT e35e8f10..., FF
18a7162d...) and of the top's GDS (70ea2256...) equal the input hashes in
the two runs' ``report.json``, and the top's ``levels`` check passed on the
partition's run with those files. The budget and clock report pages in
``doc/`` were generated from this build. The top's Liberty views
(``views-xbar_core``, added after the run) were written from the same final
database and handed over with the rest by ``make handoff`` at 1191468, which
rebuilt no layout.

Open and unchecked
------------------

- Mutant survivors. The top's draw leaves ``request_valid_q`` held at 1
  inside ``voq_read[8]`` of ``u_group2.u_ingress2``, which is equivalent
  after reset (``request_dest_q`` is 8 only after a grant to 8), and an
  arbiter column's ``open_change[2]`` held at 1. The partition's draw leaves
  seven, among them the VOQ overflow check, which only a cell sent without
  a credit reaches, and extra output buffer reads.
- The grid holds the top's 2.0% share by 0.07% on VSS. Sign-off counts each
  partition with its own run's 141.7 mW, which includes the SRAMs' Liberty
  power on top of the specification's allowances, and draws it at the
  partition's centre column.
- The clock tree lands about 23 ps past its 545 ps aim, because the routed
  clock did not come out faster than the estimates this time. Every sink
  stays inside its limits.
- Timing figures rest on the typical-only SRAM view with its 10% derate and
  are estimates. The own checks time the top on the layout tool's
  extraction and the partition on sign-off's.

.. image:: images/xbar_core_final_868cb5b.png
