=====================================
Kassel-XBAR checks beside sign-off
=====================================

The sign-off command times and measures each level on its own, with the
partition standing in the top as its abstract and timing view. It does not
time the block flat, report insertion delay at the partitions' registers,
count hold cells or SLVT cells, judge the partition's outline and the
channels between the copies, or add up the IR drop of the two levels, and
it takes the partition's timing views as given. Six short checks of our own
cover these targets of the specification and the views' corner order. A sixth
check simulates the workload and holds the SRAM clock edges to the accesses
(see SRAM clock activity), since the testbench accepts extra edges. The
spine's unit bench does the same for the cell counters' clock gates (see
Cell counter clock gates).

Running them
============

``make own-checks`` runs all six, each to the end whatever the others
gave, and closes with a line of passed and failed checks. Each check also
has its own target. Every check prints its figures, then one ``FAIL`` line
for each miss and a last line that ends in ``PASS`` or ``FAIL``, and exits
non-zero on a miss or when an input is missing.

A check never reads the build folders that the flow is writing. It first
copies what it needs into ``build/checks/inputs/`` and records where each
file came from in ``manifest.json`` there. The partition is taken from its
``final`` stage. The top is taken from its furthest stage whose DEF is not
older than the stage before it, so that a stage left over from an earlier
run of the flow is not mixed with a newer one. ``CHECK_CORE_STAGE`` and
``CHECK_GROUP_STAGE`` name a stage instead, and ``CHECK_SIGNOFF_xbar_group``
and ``CHECK_SIGNOFF_xbar_core`` name the output folder of a sign-off run
when it is not ``build/signoff/LEVEL``. ``CHECK_CORE_BUILD`` takes the top
from another build folder.

.. table:: The checks

   ================= =========================================== ===========================================
   Target            Reads                                       Holds to
   ================= =========================================== ===========================================
   ``flat-timing``   both netlists and SPEF files, the top's     no negative setup or hold slack in
                     SDC of each mode                            ``func`` and ``shift``, at SS and FF
   ``clock-report``  the same, at SS and FF                      insertion cap, port-register window and
                                                                 skew at SS, interface pairs, boundary
                                                                 registers and port registers near their
                                                                 mean at SS and FF
   ``shares``        both DEF files                              hold cells, SLVT cells
   ``outline-check`` both DEF files, the partition's LEF         outline, utilization, channels, origin grid
   ``ir-split``      sign-off's ``report.json`` or ``ir/``       drop per level and per rail
                     results of both levels
   ``view-corners``  the partition's Liberty views, SS, TT       clock-to-output times in the order
                     and FF                                      FF < TT < SS, same pins and arcs
   ================= =========================================== ===========================================

Flat timing
===========

The top's netlist is linked with the partition's netlist in all four
instances. Each instance reads the partition's SPEF by its path
(``read_spef -path u_group0`` and so on), and the top reads its own. Both
levels are timed on sign-off's extraction of each corner, the SPEF files
that the hand-off carries, and the check fails when sign-off has not run on
the DEF that it reads. ``CHECK_PARASITICS=flow`` times both on the layout
flow's own extraction instead, for a comparison. Each mode and corner is timed in a
session of its own: SS with the slow libraries and FF with the fast ones,
the top's SDC of that mode (5% OCV, 30 ps setup and 10 ps hold uncertainty),
and every clock propagated. The top's SDC holds no SRAM, so the flat run adds
the partition's 10% derate on the SRAMs' typical-only view.

The worst setup and hold path is reported for each class of path: inside
each partition, from each partition to the spine, from the spine to each
partition, between partitions, inside the spine, from the input ports and to
the output ports. Any negative slack fails the check. The worst setup and
hold path through each interface of each partition instance (ingress inputs,
credit outputs, read data, read enables, buffer writes, accept pulses, port
enables, scan and reset pins) is written as well, for the budget tables of
the hand-off.

Until the top is routed, its netlist is written from the placed database and
its wires are estimated from the placement, and the check says so in its
first lines. The estimate is taken from the flow's own database, because the
same placement read from the DEF gives clock nets about 20% more wire
capacitance. Before the top has a clock tree its port budgets stay on the
ideal clock, so its figures are not meaningful.

Note that the SDC sets each port budget against the mean clock arrival of
every register it sees. In the flat run that mean includes the partitions'
16,000 flops, whereas sign-off's run of the top counts only the spine's, so
the flat budgets move by the difference between the two means. The top's
clock tree centres both groups on one target, and the flat run writes both
means (clock gates and the divider left out, as the budgets do) with their
difference for each mode and corner. The flat run also carries 5% OCV over
the whole clock path from the block's pin, where the partition's own run
sees only its internal tree, which the partition's ingress budgets allow
for.

Path classes
============

``make path-classes`` is a report for the path record and the budgets page
rather than a pass or fail check. It times both levels flat in ``func`` at
SS on the same inputs as flat timing, takes the worst setup path of every
endpoint within 250 ps of failing (``PATH_SLACK_PS``) and sorts it into a
class by its start and end: the arbiter's occupancy loop, the crossbar's
writes into the output buffers, read data into the spine's muxes, the other
paths each way across the spine interface, the schedulers and credit
counters, the cell counters, the ingress, egress, AXI and scan ports, and
the rest of each level. For the worst path of each class it gives the
launch and capture clock arrivals, the reconvergence credit, and the data
path split into cell arcs (the launching register's clock-to-output
included) and wires. It fails when the classes do not hold every failing
endpoint that the timer counts, or on a path of a kind it does not know.

Every path through the spine interface of each copy is timed as well, and
split at the partition's pin into the share inside the partition, counted
from the mean clock arrival of that copy's registers, and the share
outside. The budgets page compares both with the budgets (*Kassel-XBAR
specification*, Timing budgets). ``make handoff`` runs the report.

Clock report
============

The insertion delay of each sink is its clock arrival midway between the
early and the late arrival, counted from the ``clk`` pin, as sign-off
measures the latency of a register. The sinks are the clock pins of every
edge-triggered register and both clock pins (``rclk``, ``wclk``) of every
SRAM, in both modes. Each mode is timed at SS and at FF, and each session
writes ``sinks_MODE_CORNER.csv`` and ``pairs_MODE_CORNER.csv`` under
``build/checks/clock``. The report gives the insertion delay and skew of
each instance (``u_group0`` to ``u_group3`` and the spine) at SS, where
their limits are set. The interface pairs, the boundary registers and the
port registers are judged in both modes at both corners. Every sink of both
corners is written, with its corner, to ``build/checks/clock_sinks.csv``.

.. table:: Limits of the clock report

   ============================================== ================================
   Figure                                         Limit
   ============================================== ================================
   insertion delay, clocked by ``clk``            at most 595 ps
   insertion delay, clocked by ``axi_clk``        at most 714 ps
   port registers                                 495 to 595 ps
   skew within each partition                     at most 80 ps
   skew across the block, on ``clk``              at most 100 ps
   interface pair skew, SS and FF                 at most 20 ps
   boundary registers, SS and FF                  within 10 ps of their copy's mean
   port registers from their mean, SS and FF      within 5% of the period
   ============================================== ================================

The port registers are found by tracing from the ports: in the partitions,
every register behind an ingress input and in front of a credit or ready
output, and in the spine, every register on an egress or AXI4-Lite port. An
interface pair is the partition's register on one bit of ``rd_data``,
``buf_wr``, ``ing_accept``, ``rd_en`` or ``port_enable`` and the spine
register on the other side of it. Its skew is the spine register's arrival
less the partition register's, and the worst pair of each instance is
reported for each mode and corner.

The partition registers of these pairs are the copy's boundary registers,
1,064 in each copy (1,024 on ``rd_data``, 16 each on ``buf_wr`` and
``rd_en``, and four each on ``ing_accept`` and ``port_enable``). The
partition's port budgets count from the mean clock arrival of its flops, so
a boundary register away from that mean takes the difference out of its
path's budget. Each must therefore arrive within 10 ps of the mean of its
own copy's flops, spare flops included and SRAM clock pins left out. For
each copy, mode and corner the report prints the count, the mean, the
smallest and largest offset and the worst register. On release 1.5's
layouts the read-data registers miss in every copy, for example:

.. code-block:: text

   func SS, boundary registers from their instance's flop mean, at most 10 ps
   instance   count    mean     min     max  worst register
   u_group0    1064   559.2    -9.5   +14.5  u_group0/gen_slice[4].u_slice.rd_data_q[60]$_DFF_P_/CLK +14.5

At FF the same copy gives -15.5 ps at ``gen_slice[3].u_slice.rd_data_q[47]``,
and the ``ing_accept[3]`` pair of ``u_group2`` is 21.1 ps apart. A copy
without pairs or boundary registers fails the report, and so do a boundary
register that is not among the clocked sinks, a missing pairs file, a
missing column and a line that cannot be read.

Sign-off holds the port registers near their mean at every corner, so the
report measures each one's arrival less the mean of the port registers at
SS and at FF. The bar is 5% of the period of ``clk`` that
``designs/xbar_core.json`` gives, and the report reads it from there (for
example, 45.45 ps at a period of 909 ps). The ingress and egress port
registers share one mean. The AXI registers are clocked by ``axi_clk`` and
have their own cap, so they are measured from their own mean, against the
same bar. The worst register of each group is printed.

Note that sign-off's ``port_skew_ns`` is a different figure. Sign-off times
each level alone, the partition from its own ``clk`` pin and the top with
the partitions as macros, and measures each register on a port path of that
level from the mean of all that level's registers on the clock. In ``shift``
every scan flop is on a port path, and the bar there is 5% of the 10 ns
shift period. The figure is the largest over modes and corners, so for
release 1.5 it is the shift figure at SS, 16.0 ps at both levels. This
report measures the flat block's ingress and egress registers from their
own mean and gave 12.6 ps.

The spare flops of the spare cell clusters are sinks of the tree like the
other flops and count in every skew, with a row of their own for each
instance (``u_group0 spare``, ``spine AXI spare``). A metal change may put
one of them on a port path, so each is held to the bar around the mean of
its own clock's port registers, those on ``axi_clk`` around the AXI port
registers' mean.

The clock divider is a clock source, not a sink of the tree, because its
output reaches the source of ``axi_clk``. It is listed with its arrival and
held to the cap, but left out of skew and windows. The AXI registers have
their own cap, so the block's skew is taken on ``clk`` alone.

``make test-checks`` runs the report on small hand-written sinks and pairs
of the four copies and the spine. It passes as written, and fails on a
boundary register 11 ps from its copy's mean at SS and at FF, on a copy
without pairs, on a missing pairs file or column, on a pair 21 ps apart at
FF, and on a port register or spare flop 50 ps from its mean.

Hold cells and SLVT
===================

The cell area leaves out the SRAMs, the partitions, taps, fillers and decap
cells, as sign-off's cell area does. Hold cells are the delay cells
HB1xp67 to HB4xp67, which only hold repair may use, and the buffers it names
``hold`` with a number. Delay cells that the RTL instantiates (the shift
clock delay) and those on a clock net (the divider's balancing cells) are
not counted. Port buffers (``input`` and ``output`` with a number) stay port
buffers whatever cell they take, so those that hold repair or the top's
sizing for power turned into delay cells are counted in a column of their
own and not as hold cells. Hold cells must stay
under 10% of the cell area. SLVT cells are counted by number and may be at
most 35% of the cells. Both shares are given for each level and for the
whole block, which counts the partition four times and the top once.

Outline and channels
====================

The partition's outline must be a rectangle between 1.15 and 1.25 times as
tall as it is wide. Its utilization is the area of its cells with taps and
of its SRAMs over the extent of its rows, because that is how sign-off's
placement figure counts the core, and it must lie between 45 and 49%. For
example, the partition of 118.368 x 141.480 um of release 1.7 has rows over
116.208 x 139.320 um.

In the top, the partitions are found by their master and sized from the
partition's LEF. For each pair that faces the other across a gap, a gap
without rows is a plain channel and must be at most 10 um. Where the top's
rows stand in the gap (the spine), the channels are the strips between each
partition and the rows, and they are held to the same 10 um.

The two partitions of a column are one abstract placed twice without a flip
in y, so their rows and M4 tracks line up only where their origins stand a
whole number of 2.16 um steps apart (eight rows of 0.27 um, 45 tracks of
0.048 um). The check prints each column's offset and fails where it is off
the grid by more than 1 nm. Its test places the release 1.7 partition with a
3.24 um channel, which passes, and with a 2.70 um one, which fails.

IR split
========

The drop of each rail is read from the items ``drop/VDD`` and ``drop/VSS``
of sign-off's ``ir`` check, or else from the pin voltages in its
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. Each level is held to its
own limit in ``signoff/LEVEL.limits.toml`` (1.0% in the partition and 2.0%
in the top), and the sum of both levels to 3% per rail. A level without a
result fails the check. When the sign-off run was made on another DEF than
the one in the copied inputs, the check says so but still judges its
figures.

View corners
============

The top is built and timed on the partition's Liberty views, one for each
corner, and the fast view carries the hold side of every boundary path. A
view written in a session with several corners loaded can carry the slow
corner's clock-to-output times in its fast view. The top then reads hold at
the partition's outputs about 150 ps later than it is, and a hold miss
between the levels stays hidden until flat timing. The flow writes each view
in a session of its own (see the flow's README, Views for the top), and
``make view-corners`` holds the result to it: ``scripts/view_corners.py``
reads the three views named by ``CHECK_VIEWS`` (the partition's in
``build/xbar_group/views`` by default), and for every output pin, each
clock-to-output table (rise and fall, early and late arc) and the clock tree
path tables, it interpolates the FF, TT and SS tables at each grid point of
the SS table that lies inside the other two, and requires FF < TT < SS at
each. Each view must have the same pins and arcs, and at least one
clock-to-output arc. A missing view, an unparsed table or a table without a
template fails the check. ``make handoff`` runs it on the partition's and the
top's views it hands over and writes the result to
``reports/view_corners.txt``. ``make test-checks`` (in CI) runs it on small
hand-written views: one in order, which passes, and four bad ones (a fast view
with the slow times, a missing view, a view with another pin, a view without
clock-to-output arcs), which fail.

SRAM clock activity
===================

Each SRAM clock pin is gated by the enable that its macro samples, so at
full load an output buffer clock rises in only about one cycle in four. The
testbench requires an edge in every cycle that accesses a side, but it also
accepts an edge in a cycle without an access. A gate whose enable is held at
1 therefore passes every bench run and costs only power. ``make
sram-activity`` covers this case. It runs the testbench's ``workload`` on
the RTL of the whole core with the files, defines and plusargs that
sign-off uses, and then ``scripts/sram_activity.py`` reads the log.

The log has two kinds of figures:

* four ``SRAM activity`` lines of the testbench, one for each side, with the
  clock edges and the accesses per cycle and macro over the 4,000 cycles in
  which the testbench's ``activity_on`` is set, to three decimals,
* 160 ``SRAM pin activity`` lines, one for each clock pin, with its own
  edges and accesses as counts, in those 4,000 cycles and in the rest of the
  run after them.

The pin lines come from ``tests/activity/xbar_sram_monitor.sv``, which is
compiled only in this run. It is bound into both SRAM models, so every macro
gets its own copy, and it reads ``clk`` and ``activity_on`` from the
testbench by name. An access is an enable (``wen_in`` or ``ren_in``) at 1 at
a rising edge of ``clk``. The monitor is not part of the bench's files,
because sign-off's bench check refuses a ``bind``. A line reads, for
example::

   SRAM pin activity u_group2.u_ingress3.u_voq_sram wclk: 3997 edges, 3997 accesses in 4000 cycles, then 5 edges, 5 accesses in 374 cycles

The rules are these:

* every pin must have exactly as many edges as accesses, both in the window
  and after it,
* the edges of a side on its summary line must not exceed its accesses,
* the sums of a side's pins in the window must give the figures on its
  summary line,
* all 160 pins must be found once, and they must agree on both cycle
  counts, neither of which may be 0.

The summary lines alone miss a single open gate, because they average over
16 or 64 macros. One VOQ gate held open adds only a few edges in 4,000
cycles (about 0.00006 per cycle and macro), which does not show in the
third decimal. The summary lines are still checked without a margin, since
rounding keeps the order of two counts over the same macros and cycles.

A gate held open adds edges only in cycles that do not access its side. In
the window, 11 of the 16 VOQ write pins are accessed in every cycle, so
their gates can only be judged after the window. The cycles after it hold
the drain and the final register reads, in which the ingress ports send
nothing, and a VOQ write pin is accessed there in only 2 to 16 of 374
cycles.

Fewer edges than accesses on a pin is also a failure, though the testbench
would already fail at the first access without an edge. The check fails as
well when the log is missing, when a line is missing, doubled, cannot be
read or names an unknown pin, and when the run has no ``BENCH PASS`` line.
It takes about 4 s and runs in CI and in ``make signoff``. On the gated
design it prints:

.. code-block:: text

   log                               side                  edges  accesses  excess  result
   build/sram_activity/workload.log  VOQ write             0.999     0.999   0.000  pass
   build/sram_activity/workload.log  VOQ read              0.999     0.999   0.000  pass
   build/sram_activity/workload.log  output buffer write   0.250     0.250   0.000  pass
   build/sram_activity/workload.log  output buffer read    0.248     0.248   0.000  pass
   log                               side                 pins    edges  accesses  then edges  accesses  unequal  result
   build/sram_activity/workload.log  VOQ write              16    63964     63964          68        68        0  pass
   build/sram_activity/workload.log  VOQ read               16    63906     63906         258       258        0  pass
   build/sram_activity/workload.log  output buffer write    64    63906     63906         290       290        0  pass
   build/sram_activity/workload.log  output buffer read     64    63372     63372        1216      1216        0  pass
   SRAM ACTIVITY PASS

Three sign-off faults of the top hold gates open, and the testbench passes
all of them. ``sram_gate_open`` opens the write gate of every output buffer
(``output buffer write: 1.000 edges exceed 0.250 accesses per cycle per
macro``). ``sram_voq_gate_open`` opens the read gate of every VOQ SRAM,
which gives ``VOQ read: 1.000 edges exceed 0.999 accesses`` and would pass
a margin of 0.001. ``sram_one_gate_open`` opens both gates of the VOQ SRAM
of ingress port 3 in every partition copy. Its summary lines do not change,
and the pin lines fail it with ``u_group0.u_ingress3.u_voq_sram wclk: 374
edges exceed 2 accesses after the window``, among seven other pins.

Cell counter clock gates
========================

Each of the spine's 32 cell counters clocks its upper 28 bits through a
gate that must open only for a carry out of the low four bits or in a core
reset. The carry is also the load enable of those bits, so a gate held open
counts right and changes no port. The testbench can't see it, and the top's
mutant run left one such mutant as a survivor (mutant 23, ``~core_rst_n``
held at 0 in ``gen_counter[2].ing_high_enable``). The spine's unit bench
(``make test-spine``) now covers every mutant of this kind. It counts the
rising edges of each gated clock (``ing_high_clk`` and ``egr_high_clk`` of
every ``gen_counter`` block) and predicts each edge from its own copy of the
low bits, fed by the accept pulses that it drives and the ``egress_valid``
that it receives. It never reads a gate's enable. An edge is expected when
``core_rst_n`` is low or when the low bits are at 15 and the increment is 1.
We sample two time units after the falling edge of ``clk``, because the
bench releases the core reset at that edge. Every counter whose edges
differ from the prediction in any cycle fails at the end of the run with
its totals and the first cycle that differed. In the ``+gates_open`` run
every gate must pass every edge instead. On the clean design the normal run
counts about 4,400 edges on the 32 gates and the ``+gates_open`` run
145,056, and both simulators of the target pass.

The sign-off fault ``counter_gate_open`` holds the enable of port 2's
ingress gate at 1 with ``tests/faults/counter_gate_open.patch``. The unit
bench then fails in both simulators, for example::

   ING_CELLS[2] clock gate: 4533 rising edges, expected 54, first difference in cycle 5 (cycle 4534)

The top's mutant run still uses only the testbench, so it keeps listing
mutant 23 as a survivor.

Spare cell distance
===================

A metal-only change can use a spare cell only where one lies close to the
logic that it changes. ``make spare-distance-xbar_group`` and
``make spare-distance-xbar_core`` (``scripts/spare_distance.py``) read the
placed DEF of each level and measure two distances between cell centres, in
a straight line:

* from every register to the nearest spare flop of its own clock, and
* from every logic cell to the nearest spare cluster, whose place is the
  mean of its cells' centres.

The clock of a register is the port or cell output at the root of its clock
net, followed back through buffers, inverters and clock gates. At the top
the register file's flops trace back to the test clock mux output (the AXI
clock root) and every other flop to ``clk``, so an AXI register must find
one of the four AXI clusters' flops. Layout's own buffers and delay cells,
ties, taps and fill do not count as logic. The check prints the worst
register of each clock and the worst logic cell, and fails when either is
more than 30 um away (``SPARE_LIMIT_UM``), when a clock has registers but
no spare flop, when spare flops sit on a clock that drives no register, and
when the DEF holds no registers or no spare cells. CI runs it on the placed
partition.

.. table:: Spare distances on the placed layouts of the spare cell clusters

   ============ ============ ================ ===================== ===================
   level        clusters     registers        worst register (um)   worst logic (um)
   ============ ============ ================ ===================== ===================
   xbar_group   28           4,046            16.5                  20.2
   xbar_core    16           4,113 and 83     27.4 and 11.6 (AXI)   27.9
   ============ ============ ================ ===================== ===================

``tests/checks/test_spare_distance.py`` runs the script on a small
hand-written placement with two clocks. It passes as written, and fails on
a register 45 um from its spare flop, on an AXI register that has only a
core clock spare flop nearby, on a logic cell far from every cluster and on
a layout without spare cells.

Four-state run of the netlists
==============================

The spare flops never clock in ``func`` and hold an unknown value from
power-up, which the RTL's four-state run cannot see. ``make xstate-netlist``
runs the same testbench on the final netlists of both levels, the
partition's in all four instances, in every reset order, with every flop
starting unknown. It passes when no control output is unknown after reset
and none of the spare flops ever becomes known, and it judges ``scan_out``,
which the chains drive from registers without a reset, only once the run has
drained. A netlist in which a spare flop's output gates ``egr0_valid``
(``tests/faults/spare_flop_on_egress_valid.sh``) fails it in all three
orders (``tests/xstate/README.rst``).

Metal-only changes
==================

The checks of release 1.5's STATUS change proved the gate map's taps on the
base netlist, listed the layers of every net that the change tapped or cut,
and named the masks whose shapes differed from the base's GDS. They left
the main line with the change and are built with it from the release commit,
e742de4.

Area breakdown and hold profile
===============================

``make area-breakdown`` reads each level's final DEF with the kit's LEFs (and
the partition's LEF at the top) and gives cells and um2 by class:
registers, clock gates, synthesized logic, clock tree buffers, hold cells,
repair buffers, port buffers, the scan enable and test mode trees, spares,
ties, and taps with end caps. Synthesized gates go to the unit whose
registers they feed, through any cells that the flow added, and hold cells
to the endpoint that they pad, through buffers, delay cells and inverters
(scan input in ``shift``, flop data, SRAM input, clock gate enable, output
port or logic in ``func``). Fillers and decaps are left out. A cell that
fits no class, a master without a LEF, a missing file or a DEF without
components or nets fails it.

``make hold-profile`` times the partition's final layout at SS and FF in
both modes, with the SDC read again on the parasitics, and counts the
endpoints of each kind by hold slack against the 6 ps target. It also lists
every scan hop with its launch and capture leaf buffers and their arrivals
at FF in ``shift``, and the delay cells between them. A missing report or a
scene without endpoints fails it. ``tests/checks`` holds both scripts'
tests on hand-written inputs.
