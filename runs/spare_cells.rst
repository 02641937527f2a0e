Spare cell clusters
===================

The base of release 1.5 holds spare cells for metal-only changes: 28
clusters in the partition and 16 along the spine of the top, four of them on
``axi_clk`` beside the register file (specification, *Spare cells*;
``flow/README.rst``, *Spare cells*). ``flow/common/spares.tcl`` creates them
in the floorplan stage, before global placement, and fixes them there. Both
levels were built from synthesis to GDS with ``make final-xbar_group
views-xbar_group final-xbar_core THREADS=8`` at 908 ps. Figures are the
flow's own unless a line says sign-off.

Placement
---------

.. figure:: images/xbar_group_spares.png
   :width: 360

   Partition, placed: SRAMs grey, registers blue, clusters red with a 30 um
   circle. The clusters sit between the SRAM columns and in the arbiter and
   ingress logic, more of them in the west half.

.. figure:: images/xbar_core_spares.png
   :width: 360

   Top, placed: the partitions grey, the spine's registers blue. Twelve
   clusters on ``clk`` stand in two columns along the spine, and the four on
   ``axi_clk`` in a square beside the AXI pins at the south.

``make spare-distance-LEVEL`` measures, on the placed DEF, the distance from
every register to the nearest spare flop of its own clock (traced back
through buffers and clock gates to its root) and from every logic cell to
the nearest cluster. Its test fails on a register too far from a spare flop,
on a register whose only near spare flop is on another clock, on a logic cell
too far from a cluster and on a DEF without spares.

.. table:: Worst distances on the placed base (bar 30 um)

   ========= ================================== ===================== =====================
   level     registers to a spare flop          logic to a cluster    spares
   ========= ================================== ===================== =====================
   partition 16.5 um (``clk``, 4,046 registers) 20.2 um               448 cells, 58.8 um2
   top       27.4 um (``clk``, 4,113), 11.6 um  27.9 um               256 cells, 33.6 um2
             (``axi_clk``, 83)
   ========= ================================== ===================== =====================

Constraints
-----------

A gate whose enable sits on a tie cell is a constant to the timer. The first
builds took the enables as unknown (``set_logic_dc``) in ``func``, which
clocked the spare flops, but sign-off's ``constrained`` check then found the
28 enables of the partition unconstrained, since a tie cell starts no path::

   fail endpoints/func 28 endpoints are unconstrained: spare_00_gate0/ENA, ...

Left as tied, the spare flops are unclocked and the scan inputs behind them
are unconstrained in both modes (30 endpoints in the partition). A false path
to the enables matched no path, and an input delay on an inner pin fails the
``sdc`` check. The SDCs now hold the outputs of the flops behind a gate that
is still on its tie-low net at 0 in ``func`` (they never clock and reach only
a scan input), and the spare enables at 1 in ``shift``, where the test enable
opens the gate anyway. The early check of the placed partition then passed.
The layout flow sets ``clock_spare_flops`` and keeps the enables unknown, so
that the tree builder, the stage reports and the clock report treat the spare
flops as registers of their clock.

The first trial ECO counted two cells added: the tie-high cells of the two
clusters whose pins it re-tied high had no load in the base, so they entered
the netlist with the change. The buffers' inputs now sit on the tie-high net,
and the next trial counted none.

Cost and timing
---------------

.. table:: Release 1.4 at 909 ps against the release 1.5 base at 908 ps (Release 1.5 run)

   ============================================ =================== ===================
   figure                                       release 1.4         release 1.5 base
   ============================================ =================== ===================
   partition utilization, final                 47.9 %              48.2 %
   partition setup SS / hold FF, final stage    +56.2 / +8.1 ps     +18.4 / +8.5 ps
   partition hold cells (share of cell area)    6.77 %              6.78 % (3,106)
   partition port buffers that are delay cells  (counted as hold)   230
   partition LVT / SLVT                         7.84 % / 0 %        1.96 % / 0 %
   top setup SS / hold FF, final stage          +30.5 / +10.7 ps    +25.8 / +3.2 ps
   top hold cells (share of cell area)          1.29 %              1.74 % (830)
   top port buffers that are delay cells        none                1,932
   top LVT / SLVT                               6.82 % / 0.36 %     3.73 % / 0.12 %
   sign-off setup / hold, partition             +64.2 / +8.6 ps     +27.6 / +8.3 ps
   sign-off setup / hold, top                   +37.6 / +9.8 ps     +37.6 / +1.8 ps
   top's own cells, power at TT                 12.999 mW (910 ps)  12.974 mW (908 ps)
   ============================================ =================== ===================

The partition's setup at the final stage fell from +31.2 ps with the first
spare placement to +18.5 ps once the buffers' ties changed the placement,
before any threshold recovery, and the recovery kept every path at that
slack. The spares' own cells draw 5.3 uW at the top in the first sign-off run
(instances named ``spare_*``); with their gates' clock pins and the tree's
share the plan's estimate is 1.8 uW a cluster.

The top's power was recovered at cause (run record *Power of the top at 908
ps*). Threshold recovery gives almost nothing at TT, since leakage there is
small. The port buffers and the data path's cells take their smallest sizes
where slack allows, and the port buffers become HB1xp67 cells, whose own
energy is half that of a BUFx2. On the first spare base the top's own cells
drew 13.310 mW, with a clock tree of 2.36 mW that the spares' gates and
clusters made larger than release 1.4's. With the sizing they drew 12.947 mW,
12.949 mW once the register file kept its sizes (see the STATUS record), and
12.974 mW in the Release 1.5 run, whose top also delays 14 spine leaves for
the interface pairs.

SRAM input hold at FF on the partition's tree, before repair (minimum slack
in ps, ``sram_hold_tree.rpt``; no pin fails):

.. table:: SRAM input hold before repair

   ========================= ============= ==============
   pins                      release 1.4   release 1.5
   ========================= ============= ==============
   output buffer wdata       5.0           5.6
   output buffer waddr       5.9           11.9
   output buffer raddr       5.6           12.1
   VOQ wdata                 11.1          16.5
   ========================= ============= ==============

Trial ECO
---------

The STATUS change (run record *Metal-only ECO: STATUS register*) was tried
on the first routed spare base before the base was frozen, through sign-off's
whole run of the ECO configuration. It settled the following.

* Equivalence: sign-off's ``equiv`` and ``rtl`` paired the spare flop that
  holds the inverse of ACCESS_ERROR with the RTL's ``access_error_q`` and
  proved every point, with no declaration. The unused spare flops need none
  either, in sign-off or in the CI equivalence job of the placed partition,
  because both compare with ``scan_en`` at 0, where a spare flop reaches
  nothing.
* Frozen: base layers, ports, pins, pin order, outline, clock tree and
  M6 to M9 with V5 to V8 showed 0 changes. The trial counted 2 cells added
  (the tie-high cells above), which the base now avoids.
* Clocks and timing: setup +52.1 ps, hold +8.2 ps, port skew 13.4 ps, the
  same as the base's.
* Power: the change's own cells (the four AXI clusters) drew 2.8 uW against
  0.7 uW in the base. The ECO's whole top read 13.253 mW against the base's
  13.310 mW, because the patched bench's workload differs from the base's,
  so the reserve that the change needs is its own few microwatts, far inside
  the 0.05 mW that the base keeps under 13.0 mW.

Not run
-------

Sign-off's DRC was run only in the whole runs. The picture shows the placed
base; the routed base looks the same at this scale.
