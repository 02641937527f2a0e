Area recovery of release 1.7
============================

The partition's outline is set by its standard cells and taps, since the
20 SRAMs (4,869 um2) do not change. Release 1.6 placed 3,287.6 um2 of cells
and taps in a core of 16,749 um2 (48.70%). The locked goals of release 1.7
ask for an outline of at most 16,800 um2 and a die of at most 88,900 um2,
which is the 118.368 x 141.480 um outline of the specification's section
Partition size, and the plan asks for at most 48% on a routed trial of it,
about 2,902 um2 of cells and taps. We measured the area by class first, took
it back at its cause lever by lever, and built each lever as a partition
trial to its final layout. Figures marked *flow* are on the flow's own
extraction, power is sign-off's ``power`` check alone on each trial. The
trials ran at 4 threads (the last at 6), the release runs at 8.

Where the area was
------------------

``scripts/area_breakdown.py`` reads a final DEF and splits its cells by
class. Synthesized gates go to the unit whose registers they feed, and hold
cells to the endpoint that they pad. The 1.6 partition was rebuilt from the
layout sources of the Release 1.6 run (``make final-xbar_group
THREADS=8``), which gave the same 3,287.6 um2 as the release:

.. table:: Partition area by class, release 1.6 and release 1.7

   ================================ ============= ============= ==============
   Class                            1.6 (um2)     1.7 (um2)     change        
   ================================ ============= ============= ==============
   registers                        1,474.8       1,474.8       0
   clock gates                      18.9          18.9          0
   synthesized logic                1,054.3       1,008.7       -45.6
   clock tree buffers               68.1          53.2          -14.9
   hold cells                       272.0         39.8          -232.2
   repair buffers                   35.6          52.7          +17.1
   port buffers                     98.7          100.6         +1.9
   scan enable and test mode trees  25.1          13.1          -12.1
   spares                           58.8          58.8          0
   ties                             56.0          0.9           -55.1
   taps and row ends                125.3         122.7         -2.6
   all                              3,287.6       2,944.1       -343.5
   ================================ ============= ============= ==============

The 1.7 column is the partition of the Release 1.7 run. In 1.6 the hold
cells padded the read-data outputs (1,768 cells, 113 um2), functional flop
inputs (695, 55 um2), SRAM inputs (883, 53 um2) and scan inputs (882,
52 um2). Hold slack after routing (``make hold-profile``, FF) was at least
12.0 ps everywhere against the 6 ps target, every output port at 25 ps or
more, and of 4,094 scan hops 2,545 stayed on one leaf buffer. The repair
had padded on placement estimates in the tree stage, and in the route stage
it padded 838 endpoints that met the margin narrowly for 27 that did not.
The 1,280 tie cells were one for each SRAM write-mask pin, and the tree
builder had put a BUFx16f behind each of the 72 clock gates, 40 of which
drive one SRAM clock pin.

The levers
----------

Each trial took the one before it and added one lever, so the rows below
are cumulative. They are listed in the order in which they were tried; in
the flow they run in flow order (synthesis, placement, tree, chains, route,
ECO). Hold in the rows up to chain order was read with the SDC taken before
the parasitics, which put the port budgets' reference about 3 ps off; from
the outline on the stages read it again on the parasitics, as sign-off does
(4117669).

.. table:: Partition trials (cells and taps in um2; setup at SS and hold at FF, flow)

   ===================== ========= ======= ======= ========= ======== ======== ======= ======= =========
   Trial (commit)        logic     tree    hold    repair    ports    others   all     setup   hold      power
   ===================== ========= ======= ======= ========= ======== ======== ======= ======= =========
   1.6 (49e90eb)         1,054.3   68.1    272.0   35.6      98.7     1,758.9  3,287.6 26.7    12.0      77.920
   synthesis (ad32d2a)   1,005.1   52.6    241.6   33.0      99.0     1,758.2  3,189.5 26.9    11.9      77.675
   ties, SE (7cbd1ee)    1,005.5   70.2    246.7   48.2      99.1     1,690.3  3,160.0 26.3    12.2      77.875
   missed only (6fc4a46) 1,005.5   70.2    130.8   50.8      100.4    1,690.1  3,047.8 25.3    3.9       77.807
   tree sizes (344682d)  1,005.6   52.8    120.0   50.4      100.4    1,690.2  3,019.4 27.1    8.0       77.547
   hold last (48d7138)   1,005.6   52.8    102.0   50.5      100.4    1,690.2  3,001.5 21.1    4.3       77.513
   chain order (d6e4560) 1,006.1   52.8    76.5    50.6      100.7    1,690.1  2,976.8 19.9    3.7       77.562
   outline (f459e71)     1,005.6   39.7    123.8   48.9      100.6    1,689.1  3,007.7 27.6    7.9       77.365
   take-back (07be6f1)   1,003.7   39.7    124.0   49.2      100.3    1,688.7  3,005.6 27.4    8.1       77.354
   out budget (9e85b64)  1,007.6   39.7    64.4    49.0      100.6    1,689.0  2,950.3 25.7    8.0       77.343
   in budget (508a13d)   1,007.6   39.7    56.3    49.0      100.5    1,689.1  2,942.2 28.6    8.3       77.328
   in offset (d3a41d7)   1,005.6   39.7    54.7    53.8      100.5    1,689.1  2,943.4 24.6    8.0       77.328
   sizing at 0 ps        1,009.6   42.3    44.0    49.0      100.4    1,688.6  2,933.9 26.5    7.6       77.377
   trim 3 ps (017b01b)   1,008.7   53.2    39.8    52.7      100.6    1,689.1  2,944.1 29.7    8.5       77.538
   ===================== ========= ======= ======= ========= ======== ======== ======= ======= =========

"Others" are registers, clock gates, the scan enable tree, spares, ties and
taps. Power is in mW at TT on the workload at 908 ps.

- Synthesis at effort max took the mapped area from 7,021.9 to 6,974.6 um2
  with the clock met by the estimate, 49 um2 of logic after placement and
  16 um2 of tree. ``-goal area`` alone gave 7,021.5 um2.
- One tie cell a SRAM for its write mask took the ties from 56.0 to
  0.9 um2. Scan enable clusters of about 32 flops took the tree from 24.4 to
  11.6 um2, but repair split about 120 of the clusters again into some
  10 um2 of repair buffers, since it judges the enable's slew and load. The
  placement change also gave the tree builder other clusters (289 to 402
  buffers), which the next levers made up.
- Hold repair that pads only the endpoints under the margin took the hold
  cells from 246.7 to 130.8 um2. Its ECO then read 6.1 ps on its own
  timing and 4.4 ps in a new session, because detailed routing of its cells
  took about 2 ps back, so the ECO aims at 8 ps (6fc4a46).
- Tree sizes: each buffer takes the smallest size that keeps its loads'
  slew within 50 ps and moves their arrival by at most 4 ps, which took the
  tree from 70.2 to 52.8 um2 (115 buffers smaller) and kept the flop mean
  (234.1 against 235.0 ps at SS) and the SRAM lead (-59.3 to -41.7 ps at SS,
  -36.2 to -24.3 ps at FF, against -58.6 to -42.6 and -33.8 to -23.5 ps in
  1.6). The SRAM inputs' hold at FF was read on the tree before repair
  (``cts/sram_hold_tree.rpt``) and after routing, where the worst SRAM input
  kept 8.2 ps (12.6 ps on the trial with the new budgets).
- Hold last: no hold repair in the tree stage, where it had padded on
  placement estimates, which took 18 um2.
- Chain order along the tree took the scan-input hold cells from 15.6 to
  0.8 um2, with 3,760 of 4,088 hops on one leaf.
- The outline itself gave the builder a tree of 290 buffers (39.7 um2) and
  a deeper flop mean (258.6 ps at SS, against 234.5 ps on the old outline).
  With the reference read again on the parasitics, the repair padded the
  read-data outputs where the earlier trials had not seen them short.
- Take-back of cells that repair made larger or added, by power recovery
  with 30 ps of setup slack kept at SS on the global routes before hold
  repair, gave back 2.1 um2. It was dropped (2e41312).
- The output and ingress hold budgets now count the least delay of the top's
  read mux and port buffers (see below), which took the hold cells from
  123.8 to 56.3 um2.
- Aiming the ingress input registers 4 ps ahead of the flop mean saved
  1.7 um2 of hold cells and cost 4.8 um2 of repair buffers. It was dropped
  (0105fd6).
- The first release run (9a5e5f7) failed the clock report: block skew
  102.2 ps against 100, and interface pairs up to 25.3 ps at SS against 20.
  On the new outline the tree sizes had put the flop mean 7 ps later and
  the SRAM pins up to 71.8 ps ahead of it, so that lever was dropped
  (59b331f). Its trial (the row "sizing at 0 ps", which still took down the
  buffers whose loads' arrival did not move at all) read a flop mean of
  251.2 ps and SRAM pins -60.8 to -47.6 ps from it at SS. A release run
  begun on 59b331f read a block skew of 85.4 ps on its top, but pairs of
  24.5 ps at SS (flow), and was stopped.
- A boundary register that sits early at SS and late at FF, which the leaf
  trim allowed within its 6 ps, has no spine partner that follows it at
  both corners. Trimming every leaf that is more than 3 ps off (017b01b)
  brought a top trial to pairs of 20.4 ps at SS and 13.4 ps at FF and a
  block skew of 81.9 ps (flow). Flavor swaps keep the footprint, and this
  row's tree has no sizing step at all, which is what its tree area shows.

Port budgets
------------

On the Release 1.6 run's top we timed every partition output of the spine
interface and every ingress input, pin by pin, with the flow's extraction.
The spine side adds at least 33.6 ps at SS and 16.3 ps at FF between a
partition's ``rd_data``, ``buf_wr`` or ``ing_accept`` pin and its spine flop
(a read mux or enable gate and the wire), and the top's ingress port buffer
and strip wire add at least 37.0 ps and 17.6 ps. The top's own hold slack
on those paths was 65.8 ps and 31.6 ps at FF. The minimum budgets now count
30 ps at SS and 15 ps at FF of that delay: the spine outputs go from -58 and
-42 ps to -28 and -27 ps, and the ingress ports from -26 and -20 ps to 0 and
-5 ps. The margins of the clock distribution plan stay in the budgets.

Outline
-------

The new outline is the specification's, 118.368 x 141.480 um with a core of
116.208 x 139.320 um (16,190 um2). The VOQs stand in slots of 129 rows on
the row grid, and the arbiter's span narrows from 28.62 to 26.89 um. At
global placement the arbiter's span held 1,133 um2 of cells in 3,692 um2 of
free area (30.7%, against 30.1% in 1.6), no 2 um tile was full (largest
89.8%), and the placement stage's global route had no overflow (15.7% of the
resources used).

.. figure:: images/xbar_group_1_7_density.png

   Placement density of the 1.7 partition at global placement, 2 um tiles,
   white to red at 0 to 100%, SRAMs grey (``scripts/density_map.py``).

.. figure:: images/xbar_group_1_6_density.png

   The same for the 1.6 partition (3 pixels a tile).

The routed trial of the outline with every kept lever (508a13d) held
2,942.2 um2 of cells and taps, 48.25% of the core with the SRAMs. That is
over the 48% that the plan asked of the trial (2,902 um2). An outline at 48%
would be 119.232 um wide, 16,869 um2, over the locked 16,800, so the outline
was kept and the trial's figure is listed in ``tb/pending``. The trial holds
the whole tree and every hold cell, so the release build, which repeats it,
stays under the 49% of the outline check. The Release 1.7 run's partition
holds 2,944.1 um2 of cells and taps, 48.26% of the core with the SRAMs.

What was not tried
------------------

The end caps that the kit's tap scheme puts on both ends of each row piece
take 113 um2, since the VOQ column and the buffer channels cut 516 rows into
1,938 pieces. Dropping them would leave the kit's stock scheme, so they
stay. The port buffers (100 um2) are what sign-off asks of every port, and
the output ones cannot take over the inverter in front of them, which the
scan flops' QN output needs. The spare clusters stay at 28.
