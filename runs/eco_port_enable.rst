ECO: PORT_ENABLE resets to 0
============================

Release 1.1 resets PORT_ENABLE to 0, so that every port comes up paused
(specification, *Release 1.1*). The change came after the top had been
signed off, so it is made as an ECO on the base top's routed database
(``build/xbar_core/final``, the layout of bc3cfed). The RTL change is
``eco/rtl.patch``, which make applies to a copy of the sources, and the
stage is ``flow/eco/port_enable_reset.tcl``. The partition is not touched.

The edit
--------

The patch changes the reset value of 32 registers: the 16 bits of
PORT_ENABLE in the register file (``axi_clk``) and their copy in the spine
(``clk``), which an AXI reset forces to the reset value as well. Both load
their reset value while the synchronized AXI reset is asserted. The stage
finds the registers by name (``u_regfile.port_enable_q*``,
``u_spine.port_enable_q*``), checks that each pattern matches 16, and puts a
2-input AND in front of each data pin, of the register's old next state and
the synchronized AXI reset (active low). A register then loads 0 while the
reset is asserted and its old next state otherwise, which is the patched
RTL. Each group of 16 gets one BUFx2 of the reset, placed in the row
nearest its registers' centre, so that the reset tree that serves the rest
of the AXI domain keeps its loads.

.. table:: Cells added

   ================================ ===================== ================================
   Cells                            Master                Place
   ================================ ===================== ================================
   ``eco_port_enable_gate_regfile`` AND2x2_ASAP7_75t_R    x 149.9 to 154.4, y 9.7 to 24.6
   0 to 15
   ``eco_reset_buffer_regfile``     BUFx2_ASAP7_75t_R     (152.226, 12.150)
   ``eco_port_enable_gate_spine``   AND2x2_ASAP7_75t_R    x 142.5 to 163.5, y 60.5 to 73.4
   0 to 15
   ``eco_reset_buffer_spine``       BUFx2_ASAP7_75t_R     (153.144, 68.040)
   ================================ ===================== ================================

Each new cell takes the run of abutting fillers nearest its register (in its
row or up to eight rows away) that is wide enough for it. Only the fillers
under it are taken out (53 in all), every other cell is locked while the new
ones are legalised, and the rest of each run gets new fillers. Global
routing is incremental, and only the 67 edited nets lose their wires and
are routed again. The router's check finds no violation, and detailed
routing took under 3 s.

Frozen figures
--------------

The ECO's configuration (``signoff/xbar_core_eco.toml``) includes the same
locked limits as the base top and freezes the ports, pin shapes, pin order,
outline, clock tree and placement against the base's final DEF. The
``frozen`` check counts a new cell as no change of placement, and a first
run with the ECO's cells listed under ``except`` failed on that list
(``2 frozen.except names that match no change: eco_*, ECO_FILLER_*``), so
the table lists none and the goals bound the new cells instead. Its goals
come from what the patch needs: 32 gates and 2 buffers, no cell removed,
resized or moved, and 67 rerouted nets (the 32 old next-state nets, which
now end at the gates, the 32 gate outputs, the 2 group resets and the reset
net that feeds the two buffers).

.. table:: ``frozen`` and goals (whole run of the ECO configuration)

   =============== ======== ======== ================================
   Figure          Bound    Measured Item
   =============== ======== ======== ================================
   cells_added     34       34
   cells_removed   0        0        fillers are not counted
   cells_resized   0        0
   cells_moved     0        0
   nets_rerouted   67       67
   ports, pins,                      0 changes each
   pin order,
   outline, clock
   tree, placement
   =============== ======== ======== ================================

Timing
------

.. table:: Worst slack into the 32 edited registers (flow's extraction, ps)

   ========= ================== ================== ================== ==================
   Scene     setup before       setup after        hold before        hold after
   ========= ================== ================== ================== ==================
   func SS   +493.3             +420.2             +100.3             +126.5
   func FF   +740.2             +680.8             +39.9              +52.3
   shift SS  +6,471.0           +6,312.8           +100.3             +126.5
   shift FF  +6,746.6           +6,683.6           +39.9              +52.3
   ========= ================== ================== ================== ==================

The whole block's worst slack did not move: setup +46.8 ps at SS and hold
+8.6 ps at FF before and after (flow's extraction). Sign-off's figures of
the ECO'd top are in the release 1.1 record.

Equivalence
-----------

Sign-off's ``equiv`` proves the routed ECO netlist equal to the synthesis of
the patched RTL (4,196 registers' next states, 1,178 outputs and 1,216 macro
inputs), and ``rtl`` proves it equal to the patched RTL. The patched bench
(``eco/tb.patch``) passes its twelve runs on the RTL and on both netlists.
The patched bench fails on the release 1.0 RTL (its first read of
PORT_ENABLE gives 0xFFFF, then credits appear while the ports should be
paused), and on a patch that changes only the register file (design review
R29).

.. figure:: images/xbar_core_eco_final.png
   :width: 480

   The ECO'd top. The 34 new cells sit in the spine south of the centre, too
   small to see at this scale.
