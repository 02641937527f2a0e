Release 1.1 run
===============

``make signoff THREADS=8`` ran once on a clean checkout of 717c3ba with an
empty build folder. It rebuilt the partition and the base top from the RTL
to GDS, made the PORT_ENABLE ECO on the base top's final database,
synthesized the patched sources for the ECO's equivalence check, ran the
whole sign-off command with ``--record`` on each configuration in
``signoff/`` and then the project's own checks, the scan shift of every
chain and the four-state run on the ECO'd top. The steps::

   PASS final-xbar_group (257 s)
   PASS views-xbar_group (17 s)
   PASS signoff-run-xbar_group (763 s)
   PASS final-xbar_core (300 s)
   PASS signoff-run-xbar_core (2377 s)
   PASS final-xbar_core_eco (52 s)
   PASS synth-xbar_core_eco (5 s)
   PASS signoff-run-xbar_core_eco (2630 s)
   FAIL own-checks-eco (3 s, exit 2)
   PASS scan-shift-xbar_group (3 s)
   PASS scan-shift-eco (6 s)
   PASS xstate-eco (2 s)
   11 passed, 1 failed

The own checks failed without timing anything: they looked for the top's
furthest laid-out stage in ``build/xbar_core_eco``, which holds only the
ECO's final stage, and found none (``note: xbar_core has no laid-out
stage``). e98cde6 points them at that stage, and ``make own-checks-eco`` at
e98cde6 then ran on the same build, without rebuilding any layout, and
passed 5 of 5. The layouts are those of the flow at 8253a4e (partition,
whose DEF is byte for byte that of release 1.0) and bc3cfed (base top), with
the ECO stage of 7a4b9eb.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK REPORT PASS
   SHARES PASS
   OUTLINE CHECK PASS
   IR SPLIT PASS
   own checks: 5 passed, 0 failed
   SCAN PASS        (xbar_group, chains 0-3; ECO'd xbar_core, chains 0-19)
   XSTATE PASS      (patched RTL: together, core_first, axi_first)

Each configuration's release bars (``signoff run signoff/NAME.toml
--release``) ran on the same build as soon as its whole run had passed,
beside the later steps. In each, the ``record`` check compared the run's
figures with the rows that its whole run had written to ``runs/signoff.csv``::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xbar_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV)

   ============================== ===================== ===================== =====================
   Figure                         xbar_group            xbar_core (base)      xbar_core_eco
   ============================== ===================== ===================== =====================
   setup, func SS                 +66.8 ps              +54.0 ps              +53.9 ps
   hold, func and shift FF        +9.7 ps               +7.9 ps               +7.9 ps
   IR drop VDD / VSS (share)      0.671 / 0.625% (1.0%) 1.543 / 1.934% (2.0%) 1.543 / 1.934% (2.0%)
   synthesized, placed cells      15,595, 21,426        16,912, 24,007        16,928, 24,041
   mutants, all / control         29 of 30 / 19 of 20   29 of 30 / 19 of 20   29 of 30 / 19 of 20
   bench throughput, latency      0.991, 15 cycles      0.991, 15 cycles      0.990, 15 cycles
   ECO: added, removed, resized,                                              34, 0, 0, 0, 67
   moved, nets rerouted
   DRC violations                 0                     0                     0
   ============================== ===================== ===================== =====================

The ECO configuration's ``frozen`` check found no change to the ports, pin
shapes, pin order, outline, clock tree or placement of the base, and its
goals held at their bounds. Its ``equiv`` check proved the routed ECO equal
to the synthesis of the patched RTL, and ``rtl`` to the patched RTL.

.. table:: Own checks on the ECO'd top, on sign-off's SPEF of both levels

   ======================================== ================================================
   Check                                    Figure
   ======================================== ================================================
   flat setup, func and shift at SS         +53.4 ps and +6,094.9 ps
   flat hold, func and shift at FF          +7.9 ps in both
   port references, every register and      540.5 and 539.9 ps at SS (0.6 ps apart)
   the spine's alone
   insertion, every flop and SRAM pin       485.7 to 552.0 ps (cap 595), AXI 534.4 to
                                            544.1 ps (cap 714)
   port registers                           530.3 to 549.9 ps (window 495 to 595)
   skew in a partition, across the block    61.2 ps (80), 66.3 ps (100)
   interface pairs (design review R6)       12.4 ps at most (20)
   hold cells, SLVT                         5.63% partition, 3.50% top, 5.17% block;
                                            SLVT 55 cells, 0.05%
   partition outline                        120.096 x 144.180 um (1.20), 47.4%, channels
                                            2.70 um
   IR split, VDD / VSS                      2.214 / 2.559% of 3%
   ======================================== ================================================

Hand-off
--------

``make handoff`` on the same build at e98cde6 wrote ``build/handoff`` with
its checksum manifest, with the ECO'd top in ``xbar_core/``. The files that
sign-off judged are the ones handed over. The manifest's SHA-256 of the
partition's GDS (318856c9...), LEF (75ad4a45...) and Liberty views (SS
138bc84a..., TT e35e8f10..., FF 18a7162d...) equal the input hashes of the
partition, base top and ECO runs alike, so the ECO run read the same
partition files as the base run, and the ECO'd top's GDS (3411d658...)
equals the ECO run's input. The LEF and Liberty of the partition are those of
release 1.0 byte for byte. The budget and clock report pages in ``doc/``
were generated from this build. They name the partition's layout 4673f48,
the last commit that changed one of its sources (the make include of the
synthesis recipes, for the ECO's synthesis), whose DEF is that of 8253a4e.

Open and unchecked
------------------

- Mutant survivors: in the partition's draw ``read_valid_q`` of output
  buffer slices 3 and 5 held at 1, and in the top's draw ``request_valid_q``
  held at 1 inside ``voq_read[8]`` of ``u_group2.u_ingress2``, both argued
  to change no port (testbench notes), and an arbiter column's
  ``open_change[2]`` held at 1, which only moves when credits return (run
  record *Mutant survivors of release 1.0*).
- The grid holds the top's 2.0% share by 0.07% on VSS, under sign-off's
  model that draws each partition's 141.7 mW at its centre column.
- Sign-off's ``lock`` check judges the locked limits file only for a
  configuration of the same name, so for ``xbar_core_eco`` it compared the
  locked files alone. That configuration includes ``xbar_core.limits.toml``.
- The top's hold cells rose from 1.30% of its cell area in release 1.0 to
  3.50% (1,884 cells), far inside the 10% target. A count of what each one
  drives in the ECO'd netlist puts 648 in front of output port buffers and
  191 in front of the egress data registers' data pins. Why the earlier
  tree needs them there was not examined.
- Timing figures rest on the typical-only SRAM view with its 10% derate and
  are estimates.

.. image:: images/xbar_core_eco_final.png
