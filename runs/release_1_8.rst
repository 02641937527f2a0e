Release 1.8 run
===============

Release 1.8 mends the RTL simulation of the edges that ``clk`` and
``axi_clk`` share. The divide-by-two register that gives ``axi_clk`` took a
nonblocking assignment, so in an event-driven simulator the ``axi_clk``
edge came after every nonblocking update of the same ``clk`` edge, and the
``axi_clk`` registers read the ``clk`` registers' new values. A counter read
whose AR handshake ended at the edge at which the counter stepped returned
the stepped count, and the AXI chain's release reached the register file
and the AXI output gate one ``axi_clk`` edge early. In silicon the trees are
balanced and an ``axi_clk`` register takes the value from before the edge.
The divider now takes a blocking assignment, which puts the ``axi_clk`` edge
ahead of the other updates of its edge. The register and its logic are the
same. The release also drops the unused module ``xbar_sync`` from ``rtl/``
and from both design files.

The unit bench of the reset chains and the register file reads a counter on
``clk`` with its increment one edge before, at and one edge after the edge
that ends the AR handshake. On the RTL of release 1.7 the read at that edge
fails in the simulator and in Verilator::

   counter read with its increment 0 edges from the AR handshake: 7, expected 6 (cycle 52)

and the bench passes on the RTL of this release in both.

Synthesis of the top at 2 threads from 0a1b674 (release 1.7 sources) and
from b653dae gave byte-identical netlists, and the partition's sources did
not change. The run below rebuilt both levels and produced the netlists of
release 1.7 again (the partition's final netlist and the top's both have the
hand-off checksums of the Release 1.7 run), so no ECO was needed and the
layouts are release 1.7's.

``make signoff THREADS=8`` ran on a clean checkout of b653dae with an empty
build folder::

   PASS final-xbar_group (489 s)
   PASS views-xbar_group (12 s)
   PASS signoff-run-xbar_group (814 s)
   PASS final-xbar_core (711 s)
   PASS signoff-run-xbar_core (2237 s)
   PASS spare-distance-xbar_group (3 s)
   PASS spare-distance-xbar_core (2 s)
   PASS own-checks (60 s)
   PASS scan-shift-xbar_group (2 s)
   PASS scan-shift-xbar_core (5 s)
   PASS xstate (1 s)
   PASS xstate-netlist (56 s)
   PASS sram-activity (4 s)
   PASS power-baseline (3 s)
   14 passed, 0 failed

A mutant run of the top and the formal proofs ran beside the first steps,
so those took longer than in the Release 1.7 run.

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

The release bars (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) ran on the same build once the whole run had
passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt

With ``--release`` the ``record`` check compared the run's figures with
``runs/signoff.csv`` (18 and 20 figures), which the whole run had written
with the values of release 1.7, so the file did not change.

Figures
-------

.. table:: Sign-off figures of this run, each equal to the Release 1.7 run's

   ================================ ======================== ============================
   Figure                           xbar_group               xbar_core
   ================================ ======================== ============================
   outline or die                   118.368 x 141.480 um,    305.424 x 290.520 um,
                                    16,746.7 um2, 48.26%     88,731.8 um2
   setup, func SS                   +41.1 ps                 +21.9 ps
   hold, func and shift FF          +7.5 ps                  +7.3 ps
   power (goal)                     77.538 mW (80.0)         322.81 mW (330.0), own
                                                             cells 12.656 mW (13.0)
   IR drop VDD / VSS (limit)        0.393 / 0.410% (1.0%)    1.112 / 0.997% (2.0%)
   synthesized, placed cells        15,018, 18,363           16,315, 22,901
   hold cells                       450, 39.8 um2, 1.41%     502, 33.5 um2, 1.06%
   bench throughput, latency        0.991, 15 (12 at best)   0.991, 15 (12 at best)
   ================================ ======================== ============================

The own checks read the Release 1.7 run's figures again. Lines from
``make own-checks``::

   scene       setup ps  failing   hold ps  failing
   func_SS         20.1        0      14.4        0
   func_FF        233.9        0       7.3        0
   block on the core clock: 20704 sinks, 480.0 to 557.8 ps, skew 77.8 ps
   u_group3    1064    -7.9   +17.8  rd_en u_group3/rd_en[8] +17.8
   u_group2    1064   -15.7    +1.1  rd_en u_group2/rd_en[14] -15.7
   block (4 partitions and top)        96353    14457.1   2302     192.7    1.33
   VDD             0.393    1.0          1.112    2.0   1.506    3.0
   VSS             0.410    1.0          0.997    2.0   1.408    3.0

The second and third of these are the worst interface pairs at SS and at
FF, and the fourth is the block's hold share.

Mutants and coverage
--------------------

The RTL runs of the sign-off command now see the silicon's order at the
shared edges. Coverage stays at 100% of lines and branches at both levels,
and the mutant counts are those of release 1.7, with the same survivors
(partition 5 and 103, top 5, 23 and 94).

Hand-off
--------

``make handoff`` on the same build wrote the hand-off to ``build/handoff``
(30 files with a checksum manifest), and its view corner check passed at
both levels. The budgets page and the clock report were generated again,
because they name the layouts by the last commits that changed each level's
sources (b653dae for both), and their figures are unchanged. Checksums of
the layouts::

   617af240afb7a2f3...  xbar_group/xbar_group.gds
   14882db6d6308fa4...  xbar_group/xbar_group.lef
   2700a92c13622da1...  xbar_group/xbar_group.v
   19740958a948c150...  xbar_core/xbar_core.gds
   b20f8f98b81ded92...  xbar_core/xbar_core.lef
   5ec1cd7f05452bdd...  xbar_core/xbar_core.v

The LEF views and netlists have release 1.7's checksums. The GDS files do
not, because each one carries the time at which it was written in its
library header. The pictures below are pixel for pixel those of the Release
1.7 run.

.. figure:: images/xbar_group_1_8_final.png

   The partition of the Release 1.8 run, routed.

.. figure:: images/xbar_core_1_8_final.png

   The top of the Release 1.8 run, routed.

Unchecked
---------

The netlist runs without delays take ``axi_clk`` from the kit's flop model
of the divider, so at a shared edge the simulator's event order decides
which value an ``axi_clk`` register takes there. No netlist run was made to
find out which it takes, and only the RTL runs and timing analysis judge
that edge.
