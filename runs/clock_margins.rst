Clock and hold margins of release 1.6
=====================================

The spare base of release 1.5 met every limit but gave margin away in its
clock tree and hold repair. Its block mean insertion was 560.2 ps against
the tree's aim of 545 +-10 ps, the partition's read-data registers sat up to
14.5 ps after the partition's flop mean at SS (15.5 ps early at FF), the
partition's skew was 79.6 ps against 80, hold at the top was +1.8 ps, and
the top delayed 14 spine leaves to keep the interface pairs within 20 ps.
We fixed the causes in the order of the plan: the partition's tree, the
top's trunk, the spine registers' aim, the hold margins, and the chain ends.
The runs below are named by the commit whose scripts built them. Figures
marked *flow* are on the flow's own extraction, the others on sign-off's.

Partition tree
--------------

The 1.5 tree builder took the 28 spare clock gates for sinks and clustered
around them. It built 228 buffers with BUFx4 cells high in the tree, and the
flops' mean at the tree stage was 269.8 ps at SS (254.3 ps in 1.4). The
gates themselves already stood level with the leaf buffers, so their flops
were early rather than late (up to 12.8 ps before the mean). In 1.6 the spare
gates come off the clock while the tree is built and go back on the input
net of a leaf buffer afterwards (design review B2). The builder then sees
1.4's 4,086 sinks again::

   [INFO CTS-0010]  Clock net "clk" has 4086 sinks.
   [INFO CTS-0018]     Created 337 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 6.
   [INFO CTS-0901]  Latency 227.6 - 238.9 ps, skew 11.3 ps, largest slew at a register 37.3 ps, wire 7134 um
   spare clock gates on leaf inputs: 28, gate 29.8 ps, spare flops at most 12.1 ps from the flop mean in func_SS (13.9 on the nearest leaves)
   leaf trim: 99 flavor changes on 218 leaves and 48 buffers above them, worst flop 19.9 ps from the mean before, 11.4 ps after

The leaf flavor trim holds the boundary registers near the mean. A first
version trimmed the leaves only. On its partition (built before df68e0f)
the flow read the boundary registers at -8.6 to +5.4 ps at SS and -5.5 to
+9.7 ps at FF, and the own clock report on sign-off's extraction of a top
built on it put ``port_enable_q[3]`` at +10.5 ps at FF in every copy. Its
leaf was already SLVT and the whole leaf sat late at FF, so the trim now
also judges the buffers one level up (df68e0f). A later trial showed some
spare gates on leaves behind a register clock gate, which would clock a
spare flop from a gated clock, so the gates now take only leaves that no
clock gate feeds (0aae022).

.. table:: Partition clock, release 1.5 and release 1.6 runs (SS unless FF is named)

   ====================================== ====================== ======================
   Figure                                 release 1.5            release 1.6
   ====================================== ====================== ======================
   tree builder's buffers, sinks          228, 4,142             337, 4,086
   flops' mean at the tree stage          269.8 ps               236.6 ps
   mean flop latency, final, own timing   251.0 ps               225.6 ps
   mean flop latency in the views (L_p)   225.9 ps, FF none      212.5 ps, FF 126.5 ps
   boundary registers from the mean, flow -9.1 to +14.0 ps       -5.4 to +5.9 ps
   the same at FF, flow                   -14.7 to +11.0 ps      -5.4 to +6.8 ps
   spare flops from the mean              up to -12.8 ps         at most 12.1 ps
   SRAM clock pins from the mean          -64.4 to -40.6 ps      -58.6 to -42.6 ps
   ====================================== ====================== ======================

Top trunk and partition pins
----------------------------

In 1.5 the trunk and branch chains were sized for the aim, and the four
partition pins were then brought to the latest of them, which added 15 to
21 ps to the partitions. The pair balance raised the spine by as much, so
the tree stage landed at 557.9 ps and 561.6 ps. The ECO stage could only
remove a whole trunk buffer (36 ps). In 1.6 the pins are balanced first, so
that the shortfalls hold their delay, and the block is centred by the trunk
stages' threshold flavors, which move every ``clk`` sink by a few ps.

The builder of the 1.6 top drove two partition pins from one buffer. A delay
cell could then only go in front of a pin, where an SLVT BUFx2 driving the
partition's clock input added 29.6 ps at SS against 17.5 ps at FF, and the
own clock report of that layout (a trial before 5edca96) put ``u_group1``
and ``u_group3`` 10.5 ps after the other two at SS and level with them at
FF. Each pin now gets a driver of its own, whose delay and flavor are set
for that pin alone (5edca96).

The top's tree stage in the Release 1.6 run (49e90eb), with the builder's
report first::

   [INFO CTS-0010]  Clock net "clk" has 4234 sinks.
   [INFO CTS-0018]     Created 387 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 10.
   [INFO CTS-0901]  Latency 135.6 - 380.9 ps, skew 245.4 ps, largest slew at a register 46.5 ps, wire 8302 um
   clock buffers made smaller: 126
   partition clock pins given a driver of their own: 4
   partition_delay_pin1: 1 x BUFx2_ASAP7_75t_SL, 17.7 ps of 9.1 ps
   partition_delay_pin3: 1 x BUFx2_ASAP7_75t_SL, 17.9 ps of 10.4 ps
   flavor trim: 4 of 4 cells changed, worst sink 3.9 ps from its target before, 2.5 ps after
   short of the target: spine 174.6 ps, partitions 128.1 ps (212.5 ps inside)
   trunk: 3 stages, first measured at 37.9 ps, 118.8 ps of 128.1 ps
   leaf buffers delayed: 29 of 126
   flavor trim: 85 of 126 cells changed, worst sink 15.7 ps from its target before, 10.7 ps after
   registers moved to another leaf: 0
   spine boundary registers 555.4 ps, partition flops 551.4 ps
   block mean 551.7 ps before the trunk flavors, 540.9 ps after (target 545 ps)

and its ECO stage on the routed top::

   spine flops 535.4 ps, partition flops 533.3 ps at SS
   leaf buffers delayed: 2 of 126
   trunk_delay_eco: 1 x BUFx2_ASAP7_75t_SL, 14.0 ps of 11.3 ps
   block mean flop latency 533.7 ps before centring, 547.8 ps after (target 545 ps)
   trunk_delay_eco: 1 x BUFx2_ASAP7_75t_SL, 14.2 ps of 15.0 ps
   trunk stage clock_trunk5928 takes BUFx4_ASAP7_75t_SL, block mean 545.0 ps
   block mean flop latency 545.0 ps after the trunk flavors

The builder's latency and skew are before the trunk, branch and leaf delays
of the flow. Routing moved the mean about 18 ps earlier than the tree
stage's estimate, and the ECO stage's centring took it back, with a second
SLVT BUFx2 in front of the trunk and one trunk stage to SLVT, which it kept
because the mean ended nearer the target.

Spine registers against their partners
--------------------------------------

The same trial balanced the spine leaves at SS only. Its interface pairs
were at most 17.4 ps apart at SS but 23.5 ps at FF, because the spine's
branch and the partition's pin path scale differently between the corners.
Each spine register now aims at its partner's arrival at SS and at FF (the
partition's clock pin, the views' mean flop latency of that corner, and the
partner register's offset from the views), the leaf delay is the one that
leaves the larger of the two corners' misses smallest, and each leaf then
takes a flavor (design review B1). A register still more than 15 ps off may
move to another leaf within 40 um. A trial moved ``buf_wr_q[57]`` to a leaf
behind a register clock gate, and sign-off's equivalence check failed on
that register, so a register now moves only to a leaf behind its own gate
(0aae022). No register moved in the release run.

The top's tree then drew too much power. The first run of the release flow
(0aae022) passed every step but the top's own power goal, at 13.22 mW
against 13.0. The builder had sized its leaves for far less slew than the
50 ps limit, and its larger leaves drew about 0.4 mW more than the 1.5 tree.

.. table:: Power of the top's own cells against the tree's balance (power-only runs, TT, 908 ps bench clock)

   ============================================== ============ ===================================
   Layout                                         own power    interface pairs, flow (SS / FF)
   ============================================== ============ ===================================
   0aae022 (first release flow run)               13.220 mW    11.5 / 9.4 ps
   no SLVT in the pin and leaf trims (trial)      13.186 mW    15.5 / 9.9 ps
   tree buffers sized by slew alone (trial)       12.767 mW    35.1 / 17.9 ps
   sized by slew, arrival moved 3 ps at most      12.993 mW    14.3 / 9.9 ps
   sized by slew, arrival moved 6 ps at most      12.938 mW    13.7 / 10.8 ps
   (a54b700)
   ============================================== ============ ===================================

Hold
----

Both levels repair hold to +6 ps in the tree and ECO stages, and threshold
recovery keeps 6 ps, so that flat timing, which repairs nothing itself,
keeps +5 ps (design review B4). The repair was costed before it was kept
(design review B5). On the scripts of 0aae022, the same top built with
release 1.5's margins (5 ps in the tree stage, 1 ps in the ECO stage, 5 ps
in recovery) drew 13.216 mW with 1.46% hold cells, and with 6 ps everywhere
13.220 mW. An earlier layout of the same comparison read 12.833 and
12.847 mW. The partition's hold cells rose from 6.78% to 8.60% of its cell
area and drew 0.336 mW against 0.219 mW. Its power still fell from 78.114
to 77.920 mW, since the bench with STATUS runs the workload 34 cycles
longer and the SRAM clocks rise in fewer of its cycles.

.. table:: Hold, Release 1.5 and Release 1.6 runs (FF, both modes; sign-off's extraction)

   ====================================== ======================== ========================
   Figure                                 release 1.5              release 1.6
   ====================================== ======================== ========================
   partition, sign-off                    +8.3 ps                  +11.2 ps
   top, sign-off                          +1.8 ps                  +10.5 ps
   flat, worst                            +1.7 ps                  +10.5 ps
   flat, inside a partition copy          not recorded             +12.6 ps
   hold cells, partition / top / block    6.78 / 1.74 / 5.73%      8.60 / 1.34 / 7.13%
   hold cells' power, partition / top     0.219 / 0.041 mW         0.336 / 0.023 mW
   ====================================== ======================== ========================

The worst hold paths of the Release 1.6 run. At the partition, in sign-off:
``spare_13_flop1`` to the scan input of ``u_arbiter.ungranted_q[474]`` in
``shift`` (+11.2 ps) and ``u_ingress0.port_data_q[15]`` to the scan input
of ``port_data_q[20]`` in ``func`` (+12.5 ps). At the top, in sign-off and
flat alike, ``u_spine.gen_egress[12].midline_data_q[60]`` to the scan input
of ``gen_egress[13].midline_data_q[36]`` (+10.5 ps), where release 1.5 had
``midline_data_q[27]`` to ``midline_data_q[51]`` at +1.8 ps. Flat, by
class at FF::

   spine internal    10.5  u_spine.gen_egress[12].midline_data_q[60] -> u_spine.gen_egress[13].midline_data_q[36]/SI
   u_groupN inside   12.6  u_groupN/u_ingress0.port_data_q[15] -> u_groupN/u_ingress0.port_data_q[20]/SI
   input ports       19.5  scan_in[18] -> u_spine.rd_en_q[19]/SI (shift)
   output ports      22.4  u_spine.gen_egress[15].egress_data_q[12] -> egr15_data[12] (shift)
   u_group1 to spine 63.8  u_group1/gen_slice[11].u_slice.rd_data_q[18] -> u_spine.gen_egress[11].egress_data_q[18]
   spine to u_group3 78.2  u_spine.rd_en_q[63] -> u_group3/gen_slice[15].u_slice.rd_en_q

Inside a copy, flat hold is 0.1 ps better than the partition's own sign-off
on the same path, so the 4 to 6 ps that flat timing can lose inside a block
did not show here; the 6 ps margin keeps it covered.

Flat setup
----------

The second run of the release flow (a54b700) passed every step, with flat
setup at +6.6 ps on ``egr7_valid`` and +14.8 ps on ``egr6_valid``. Threshold
recovery had given the four cells between ``egress_valid_q`` and each port
their RVT twins against the top's own timing, in which the port's reference
is a spine register. Flat timing takes a partition register at the mean
arrival as the reference and shares less clock path with the spine
register, which costs the port about 19 ps. The cones of the egress valid
outputs now keep their cells, as the register file's do (7b7cbf8). On the
flow's extraction flat setup rose to +26.7 ps on a partition arbiter path,
and the top's own cells drew 12.934 mW.

Chain ends
----------

No scan chain may end on a spare flop, since its ``scan_out`` port would
then be driven by a flop that never clocks in ``func`` (design review B7).
The floorplan and scan check already held this rule. Its chain tracing and
the rule are now functions of their own, and ``make test-checks`` runs them
on a hand-written two-chain DEF that passes and on one that ends on
``spare_01_flop0``, which fails.

Where the block landed
----------------------

.. table:: Block clock on sign-off's extraction, flat own clock report (SS unless FF is named)

   ====================================== ======================== ========================
   Figure                                 Release 1.5 run          Release 1.6 run
   ====================================== ======================== ========================
   block mean, every register             560.2 ps                 544.5 ps
   spine's mean                           561.3 ps                 546.5 ps
   copies' flop means                     not recorded             543.4 to 544.2 ps
   flops                                  548.3 to 577.7 ps        529.8 to 558.5 ps
   gated SRAM clock pins                  495.4 to 522.2 ps        486.4 to 502.5 ps
   boundary registers from a copy's mean  not judged               -5.7 to +6.2 ps,
                                                                   FF -5.7 to +8.1 ps
   skew in a partition / over the block   79.6 / 82.2 ps           63.7 / 72.1 ps
   worst interface pair, SS / FF          17.0 ps / not judged     11.7 / 9.6 ps
   port registers from their mean, SS/FF  12.6 / 11.9 ps           14.1 / 10.2 ps
   spine leaves delayed                   14                       31 (29 tree, 2 ECO)
   top's own power (sign-off)             12.974 mW                12.934 mW
   ====================================== ======================== ========================

The spine's leaves carry more delay cells than in 1.5, since every spine
register now aims at its own partner at both corners. The port registers
spread a little wider than in 1.5, with ``egress_valid_q[15]`` 14.1 ps
before their mean at SS, against a bar of 45.4 ps.

.. figure:: images/xbar_core_1_6_final.png
   :width: 360

   The top of the Release 1.6 run.

.. figure:: images/xbar_group_1_6_final.png
   :width: 360

   The partition of the Release 1.6 run.
