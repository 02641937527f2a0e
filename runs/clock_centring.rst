Clock centring on the routed top, and flat timing on the hand-off SPEF
======================================================================

Release 1.0 aimed the top's tree 20 ps past the 545 ps target, because an
earlier layout's routed clock had come out about 20 ps faster than the tree
stage's estimate. On the release layouts (partition 8253a4e, top 868cb5b) it
did not: the partitions' flops sat at 566.2 to 587.3 ps and the spine's at
559.5 to 581.4 ps, so the latest sink was 7.7 ps inside the 595 ps cap and
the block about 28 ps past its aim. The flat run, for its part, timed the
top on the layout flow's own extraction while the hand-off carries
sign-off's.

This record follows three layouts of the top on the unchanged partition
(8253a4e, whose DEF is byte for byte that of release 1.0), the last of which
is the top of bc3cfed.

Aim without allowance
---------------------

The first layout only dropped the allowance. Its block mean came to 543.6 ps
(flow extraction), but one interface pair broke its budget::

   FAIL  func: u_group0 pair u_group0/rd_data[59] skew -24.0 ps (at most 20)
   FAIL  func: u_group2 pair u_group2/rd_data[59] skew -23.8 ps (at most 20)

The spine register was ``gen_egress[0].egress_data_q[59]`` at 528.6 ps, one of
64 behind a leaf buffer that the balancing had left alone, against a
partition register at 552.6 ps. Two causes added up. The partition's views
reported its mean flop latency with no slew on ``clk`` (181.9 ps), while in
the flat block the top's buffers give each partition pin about 40 ps of slew
and the flops sit 187.0 ps behind it, so every partition landed about 5 ps
later than the top aimed. And the spine's leaves were balanced against the
mean of all four partitions, while the egress registers of ports 0 to 7 meet
``u_group0`` and ``u_group2``, the later pair.

The views now report the latency with a 20 ps input ramp, which gives
187.5 ps, and each spine leaf is balanced against the flops of the partitions
that its registers meet. A second layout also tried a lower estimate for the
finest delay cell (12 ps instead of 15). It put that cell in front of two
partition pins for 7.0 and 9.3 ps of shortfall, and each added 25 to 27 ps,
because the cell drives a heavy buffer there. The tree then landed at 561.6
and 559.6 ps, and the ECO stage's centring took a trunk buffer out (37.6 ps)
and put one SLVT BUFx2 back (12.6 ps), which shows the step working but
leaves the pairs worse. So the estimate stayed at 15 ps, and a rounded delay
chain now takes out a cell that leaves it further from its delay than it
was.

Centring on the routed database
-------------------------------

The ECO stage of the top measures the routed block's mean flop latency on
the route stage's extraction (the spine's flops at their pins, each
partition's as its pin plus L_p, weighted by flop count) and brings it back
to 545 ps through the trunk, which every ``clk`` sink shares. On the last
layout::

   spine boundary registers 548.7 ps, partition flops 547.9 ps      (tree stage)
   spine flops 539.1 ps, partition flops 539.3 ps at SS            (ECO stage, routed)
   block mean flop latency 539.3 ps before centring, 539.3 ps after (target 545 ps)

Routing moved the mean 9 ps earlier than the tree stage's estimate, the
opposite way from the old allowance. The mean was 5.7 ps early, less than
half the finest cell, so the trunk stayed as it was.

Flat timing on sign-off's extraction
------------------------------------

The own checks now read sign-off's SPEF of each corner at both levels, the
files that ``make handoff`` gives integration, and fail when sign-off has
not run on the DEF that they read. ``CHECK_PARASITICS=flow`` keeps the layout
flow's extraction for a comparison. Both were run on the release 1.0 layouts
and on the last layout here (sign-off's extraction from a whole run of the
top and one of the partition on the same DEF files).

.. table:: Flat timing, worst slack (ps), sign-off's extraction against the flow's

   ============================ ======================= =======================
   Scene, check                 release 1.0 layouts     bc3cfed
   ============================ ======================= =======================
   func SS setup                +58.6 (flow +49.5)      +53.4 (flow +46.8)
   func FF setup                +314.0 (flow +316.0)    +300.2 (flow +303.4)
   shift SS setup               +6,073.0 (+6,064.0)     +6,094.8 (+6,077.7)
   shift FF setup               +6,448.5 (+6,449.0)     +6,475.1 (+6,472.9)
   func SS hold                 +34.5 (flow +29.1)      +34.1 (flow +34.5)
   func FF hold                 +9.7 (flow +9.7)        +7.9 (flow +8.6)
   shift SS hold                +34.5 (flow +35.6)      +28.4 (flow +27.0)
   shift FF hold                +9.7 (flow +9.7)        +7.9 (flow +8.6)
   mean of every register, SS   574.0 (flow 574.3)      540.5 (flow 541.1)
   mean of the spine's, SS      567.6 (flow 567.8)      539.9 (flow 539.4)
   ============================ ======================= =======================

Sign-off's extraction reads 6 to 9 ps more setup slack at SS than the flow's
and about the same hold, and the clock arrivals differ by less than 1 ps on
average. The worst hold path at FF on bc3cfed is inside the spine, a scan
path (``occupancy_q[15]`` to ``occupancy_q[14]/SI``).

Clock report
------------

.. table:: Clock report at SS, func (sign-off's extraction)

   ====================================== ======================= =======================
   Figure                                 release 1.0 layouts     bc3cfed
   ====================================== ======================= =======================
   block mean, every register             574.0 ps                540.5 ps
   every flop and SRAM clock pin          521.1 to 587.3 ps       485.7 to 551.9 ps
   latest sink inside the 595 ps cap      7.7 ps                  43.1 ps
   port registers (495 to 595 ps)         561.9 to 581.4 ps       530.3 to 549.9 ps
   AXI registers (cap 714 ps)             562.7 to 566.3 ps       540.0 to 543.5 ps
   skew within a partition / block        61.2 / 66.1 ps          61.2 / 66.3 ps
   worst interface pair (20 ps)           19.1 ps                 12.4 ps
   ====================================== ======================= =======================

The lines behind the last column::

   u_group0   4046  40  490.4  542.6  551.6  61.2  300  538.4  542.5  -12.4  rd_data u_group0/rd_data[407]
   u_group1   4046  40  485.7  537.9  546.9  61.2  300  533.7  537.8  -10.9  rd_data u_group1/rd_data[731]
   spine      4112   0  529.3  539.9  551.9  22.7 1056  530.3  549.9
   spine AXI    83   0  540.0  541.6  543.5   3.6   83  540.0  543.5
   block on the core clock: 20456 sinks, 485.7 to 551.9 ps, skew 66.3 ps

Every sink is at least 20 ps inside its cap, the block mean is within 10 ps
of 545 ps and the pairs are inside 20 ps. The earliest sinks are SRAM clock
pins, which sit 46 to 54 ps ahead of their partition's flops by design, and
no port register is among them. The figures of the top as handed over, after
its ECO, are in the release 1.1 record.

.. figure:: images/xbar_core_final_bc3cfed.png
   :width: 480

   The base top of bc3cfed after routing, the layout that the ECO starts from.
