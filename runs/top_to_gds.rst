Top level to GDS and its first whole sign-off run
=================================================

``xbar_core`` went from its placed database through its clock tree, hold
repair at SS and FF, routing on M1 to M7, an ECO stage, fill and a GDS with
the partitions' GDS merged (flow of commit ebea950, partition views and GDS
of the partition's third run). The whole sign-off run took 82 minutes, 80 of
them in drc.

Clock tree
----------

The tree builder takes the partition view's own latency (233 ps at SS) into
account and brings the spine's flops to about 350 ps, and a trunk of two or
three buffers from the ``clk`` pin adds the rest. The divider is hung on the
start of the trunk behind four delay cells, because on the tree it put the
AXI registers about 220 ps late. From the flow's own report:

.. table:: Clock arrivals at SS

   ============================== ==================
   Sinks                          Arrival
   ============================== ==================
   partition clock pins           290.8 to 294.9 ps
   spine flops (mean 544.5 ps)    534.4 to 555.4 ps
   spine boundary registers       535.4 to 555.4 ps
   AXI registers, func / shift    543.9 to 547.1 / 550.4 to 553.5 ps
   ============================== ==================

The three HB1xp67 cells on the shift side of the test clock mux give
77.2 ps at SS, against 121.6 ps for the divider and its inverter, so the
layout taps them later; the AXI registers still land inside the port window
in both modes (design review R7). The project's clock report on the same
layout puts the partitions' flops at 447 to 518 ps, about 40 ps ahead of
their spine partners, which breaks the 20 ps pair budget (worst 56.1 ps)
and the block's 100 ps skew (108.3 ps).

Sign-off
--------

23 checks pass, among them clocks, drc, lvs, routing, power, equiv, rtl,
gatesim, coverage (100% of lines and branches) and mutants (30 of 30 and 19
of 20 caught). These failed::

   FAIL slack       setup/func/SS: -0.022657 ns, ing6_dest[1] to u_group1/ing2_dest[1]; 8 of 9609 endpoints miss
                    hold/func/FF: -0.003656 ns, ing11_dest[1] to u_group2/ing3_dest[1]; 10 of 9607 endpoints miss
   FAIL electrical  port_buffers: 1200 ports meet logic with no buffer or pad between
   FAIL ir          drop/VDD: 2.207 % (at most 2), 15.4 mV at hold10174 (123.714, 8.91)
   FAIL structure   2 constant outputs (axi_bresp[0], axi_rresp[0]), 22 unread inputs
   FAIL crossings   reset/rst_n: axi_rst_n to u_clock_reset.u_axi_output_gate.data_out ... feeds axi_arready ...
   FAIL levels      xbar_group: no run of its own has judged this GDS
   ERROR record     runs/signoff.csv has no row for xbar_core

The timing misses are all on ingress inputs, which reach the partitions'
pins through the top's wires with no register between. The partition's view
asks for up to 274 ps of setup at SS and 105 ps of hold at FF there, and the
top's 5% derates on about 550 ps of clock path are not removed between the
port's reference registers and the partition, so the window is about 25 ps
short whatever the clock does. The partition's ingress budgets have to carry
the top's clock derates. The same inputs have no port buffer, because the
partitions stand 2.16 um from the die edge and the floorplan leaves no rows
there for one; the partition's ingress budget already assumes a top-level
buffer. Both need a floorplan with a strip of rows along the outer edges.

The structure findings are expected: the register file answers only OKAY
and SLVERR, and the low address bits and the upper write data are not used.
They are now listed under ``[[allow]]`` with their reasons, and a partial
run (``--only structure``) passes. The crossing finding is the AXI output
gate of design review R12, a flop that the pin clears at once; it is now
described by a ``[[crossing]]`` entry of its own. The levels failure came
from the partition's own run being redone while the top's run read it; a
later ``--only levels`` run said OPEN. A test of the corrected merge then
wrote the partition's GDS again, so levels fails once more until the
partition has a whole run on that GDS. The grid's 2.21% drop sits at the
south-west corner of the spine.

After the run, the GDS merge was found to draw the kit's cells twice in the
top's GDS (drc and lvs passed on it). The merge now keeps the first layout
of each cell (commit 45dbd9f); the top's GDS judged here was
written before that fix.

.. table:: Figures

   ================================ ===========================
   Figure                           Value
   ================================ ===========================
   setup / hold WNS, flow, SS       -20.7 / +28.7 ps
   setup / hold WNS, flow, FF       +292.4 / -5.9 ps
   hold cells                       1,189, 2.54% of cell area
   overflow, router violations      none, 0
   power on the workload (TT)       12.31 mW (top's own cells)
   ================================ ===========================

.. image:: images/xbar_core_final.png
   :width: 360
