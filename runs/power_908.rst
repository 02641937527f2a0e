Power of the top at 908 ps
==========================

Both levels were rebuilt from synthesis at 908 ps with ``make final-xbar_group
views-xbar_group final-xbar_core THREADS=4``. Power comes from power-only sign-off
runs (``signoff run signoff/LEVEL.toml --only power -j 4``, each with its own
``--out``) on the bench's 908 ps clock, at TT on the workload. The top's own cells
drew 13.138 mW on that rebuild, not the 13.028 mW that scaling the release 1.4 top
had given, so the top had 0.158 mW to recover to reach 12.98 mW.

Where the top's power goes
--------------------------

The first rebuild split as follows (``scripts/power_breakdown.py``'s rules):
registers 5.076 mW, data path 4.037 mW, clock tree 2.114 mW, port buffers
1.796 mW, clock gates 0.084 mW and hold cells 0.032 mW. The data path holds
1,820 repair buffers (``rebuffer*``, 1.58 mW) that timing-driven placement put
on the long nets over the partitions, and 96% of them have more than 100 ps of
setup slack. Most of each buffer's power is the switching of the wire that it
drives, which stays whatever the buffer is, so only the cells' own energy can be
won back. LVT cells draw almost no leakage at TT, so threshold recovery wins
little.

Attempts
--------

.. table:: Top's own cells at 908 ps, on one routed top unless the row says otherwise

   ========================================================== ========= ========== ========== ======
   change                                                     own cells setup SS   hold FF    kept
   ========================================================== ========= ========== ========== ======
   rebuild at 908 ps, partition without threshold recovery    13.138    +37.2      +10.4      base
   threshold recovery at both levels (top on the new views)   13.132    +24.9      +7.1       yes
   repair buffers with 100 ps of setup and 30 ps of hold out  not run   -7.6       +4.6       no
   smallest sizes and HB1xp67 port buffers before design      13.038    +19.1      +7.1       no
   repair
   the same after design repair                               12.847    +22.2      +8.0       yes
   the same, test_mode tree left alone                        12.850    +22.5      +8.2       yes
   the last without threshold recovery at the top             12.852    +22.5      +8.2       no
   ========================================================== ========= ========== ========== ======

Setup and hold are the final stage's, in ps. Taking out the repair buffers lost
setup, and the ECO's design repair put 2,094 buffers back on 1,508 nets. Sizing
ahead of design repair lost 0.169 mW to 215 buffers that it added on nets over
the partitions against switching neighbours, which no limit asks for, and it
took setup under 20 ps. After design repair the sizing kept 3,470 of 4,048
changes. The first such run gave the ``test_mode`` port buffer an HB1xp67: its
net is held by case analysis in both modes, so the flow timed no slew there, and
sign-off's electrical check failed on 15 clock gate SE pins at 343 ps against
320 ps. Cells with inputs but no timed path now keep their size. ``repair_timing
-recover_power 100 -setup_margin 30`` on the routed top changed no cell.

.. table:: Kept changes against the top with threshold recovery alone, by cell group (mW)

   =============================== ======== ======== ========
   group                           before   after    change
   =============================== ======== ======== ========
   input port buffers              0.567    0.448    -0.118
   output port buffers             1.217    1.140    -0.077
   logic                           2.376    2.323    -0.053
   repair buffers                  1.580    1.547    -0.034
   registers, tree, gates, hold    7.393    7.392    -0.001
   and slew buffers
   all own cells                   13.132   12.850   -0.282
   =============================== ======== ======== ========

Result
------

.. table:: Both levels at 908 ps

   ============================ =================== ===================
   figure                       partition           top
   ============================ =================== ===================
   power, before / after        77.973 / 77.971 mW  13.138 / 12.850 mW
   LVT, before / after          8.42% / 2.23%       4.29% / 2.93%
   SLVT, before / after         0.00% / 0.00%       0.16% / 0.16%
   setup at SS, stage           +73.2 / +27.3 ps    +26.6 / +22.5 ps
   hold at FF, stage            +8.8 / +8.8 ps      +7.0 / +8.2 ps
   sign-off setup / hold        +34.7 / +5.6 ps     +29.4 / +7.9 ps
   ============================ =================== ===================

The top's stage figures before are those of its ECO stage without sizing, on the
same routed top, whose LVT share was 4.29% (6.72% on the first rebuild). Sign-off
passed ``--only timing`` at both levels (slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics). The whole sign-off, flat timing,
the IR drop and the own checks were not run. The shares report counts the
HB1xp67 port buffers as hold cells, so the top reads 5.32% of hold cell area and
the block 6.88%, under the 10% limit. The partition's setup at the stage went
from +73.2 to +27.3 ps, since the swaps use its slack down to the margin.
