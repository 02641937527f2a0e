Power recovery
==============

Release 1.2 drew 141.6 mW per partition and 579.4 mW for the core at TT on
the workload, and 107.6 mW of each partition was its 40 SRAM clock pins,
which rose in every cycle while each output buffer is accessed in about one
cycle in four. Release 1.3 gates every SRAM clock pin by the enable that its
macro samples at the same edge, and the upper bits of the spine's cell
counters by the carry out of their low bits. The figures below come from
the Release 1.3 run (``make signoff THREADS=8`` on a clean checkout of
c584b83) unless a line names another layout.

What was gated
--------------

.. table:: Clock gates added in release 1.3

   ============================ ===== =========================================== ==================
   Gate                         Count Enable                                      Level
   ============================ ===== =========================================== ==================
   VOQ ``wclk``, ``rclk``       8     the macro's ``wen_in``, ``ren_in``          each partition
   output buffer ``wclk``,      32    the macro's ``wen_in``, ``ren_in``          each partition
   ``rclk``
   cell counter upper 28 bits   32    carry out of the low four bits, or core     top (spine)
                                      reset
   ============================ ===== =========================================== ==================

The partition's rarely loaded control flops (VOQ pointers and counts,
buffer pointers, 832 flops) were measured on the first gated partition run
at 1.010 mW in all. Gating them would take 96 gates for at most about
0.75 mW, so they stay on the free clock. The counters came in because the
first gated top drew 13.16 mW in its own cells against the 13.0 mW goal.

Power before and after
----------------------

``make power-baseline`` splits both levels by group (*Kassel-XBAR power
baseline*).

.. table:: Partition, mW at TT on the workload

   =============================== =========== ===========
   Group                           Release 1.2 Release 1.3
   =============================== =========== ===========
   SRAM clock, VOQ write           10.760      9.863
   SRAM clock, VOQ read            10.760      9.863
   SRAM clock, output buffer write 43.040      9.863
   SRAM clock, output buffer read  43.040      9.863
   SRAM data pins                  1.292       1.316
   SRAM leakage                    2.578       2.578
   SRAM allowance                  22.000      22.000
   clock tree                      2.535       1.970
   SRAM clock gates                none        0.051
   register clock gates            0.034       0.035
   registers                       3.679       3.676
   hold cells                      0.209       0.256
   data path and rest              1.706       1.698
   all (goal at most 80.0)         141.633     73.029
   =============================== =========== ===========

.. table:: Core, mW at TT on the workload

   ======================== =========== ===========
   Group                    Release 1.2 Release 1.3
   ======================== =========== ===========
   four partitions          566.531     292.116
   clock tree               2.156       1.767
   clock gates              0.056       0.077
   registers                5.623       4.622
   hold cells               0.038       0.039
   data path and rest       5.015       5.053
   top's own cells (goal    12.888      11.559
   at most 13.0)
   all (goal at most 330.0) 579.419     303.675
   ======================== =========== ===========

The 1.2 clock tree of the partition held the 20 tap buffers that drove the
SRAM clock pins in every cycle, which is why it fell. At the top, the
counters' 896 upper flops and their leaf buffers now clock once in sixteen
increments. The first gated top, with free-running counters, drew 13.16 mW
in its own cells, 0.17 mW more than 1.2 in the data path and 0.09 mW in the
clock tree.

SRAM activity
-------------

The testbench's workload lines, before and after (``make sram-activity``
and the sign-off bench):

.. code-block:: text

   release 1.2
   SRAM activity VOQ write: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity VOQ read: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity output buffer write: 1.000 edges, 0.250 accesses per cycle per macro
   SRAM activity output buffer read: 1.000 edges, 0.248 accesses per cycle per macro
   release 1.3
   SRAM activity VOQ write: 0.999 edges, 0.999 accesses per cycle per macro
   SRAM activity VOQ read: 0.999 edges, 0.999 accesses per cycle per macro
   SRAM activity output buffer write: 0.250 edges, 0.250 accesses per cycle per macro
   SRAM activity output buffer read: 0.248 edges, 0.248 accesses per cycle per macro

Over the whole power run, reset and paused start included, sign-off's
activity gives each VOQ pin 0.917 rising edges per cycle against 0.917
accesses, and each output buffer pin 0.220 to 0.239 against the same
(1.000 edges on every pin in 1.2). Per pin, the 160 pins of the core have
exactly as many edges as accesses, in the window and after it.

The partition's tree
--------------------

Each gate stands beside its pin with a lead cell in front of its clock
input while the tree is built, and the lead cell is taken out afterwards.
We judged each variant on the partition's final layout.

.. table:: Partition tree variants (flow's own timing, final layout)

   ========================================= ========== ========== ======== ======= ==================
   Layout                                    Hold cells Hold share Setup SS Hold FF SRAM pins before
                                             tree/final                             the flops (SS)
   ========================================= ========== ========== ======== ======= ==================
   release 1.2 (tap buffer per SRAM)         1,302 /    5.63%      +34.5    +9.7    46.0 to 53.9 ps
                                             2,540
   lead per gate, 5d8b77d                    1,806 /    6.57%      +46.2    +9.5    41.2 to 53.6 ps
                                             2,947
   late gates moved up one buffer            2,021 /    6.78%      +32.8    +3.3    37.1 to 60.7 ps
   (not kept)                                3,098
   stronger gate, ICGx5 (not kept)           2,035 /    6.24%      +42.6    +4.2    44.6 to 60.5 ps
                                             2,907
   lead per gate, test_mode tree, c1af1bf    1,981 /    6.09%      +22.8    +9.6    41.7 to 55.6 ps
   (release)                                 2,718
   ========================================= ========== ========== ======== ======= ==================

On the first gated layout 81 SRAM write-data inputs missed hold at FF on the
tree before repair (down to -6.7 ps), where release 1.2 had none under
5.2 ps. The macro and the registers that launch into it hung on different
leaf buffers, so less clock path was shared, and the lead cell gives only
27 ps at FF. Moving those gates up the tree by one buffer fixed them but
loaded the upper nets and moved every flop 11 ps later, and setup repair
then took back what hold had gained. A trim cell at the moved tap, to keep
the upper net short, made the moved pins later than before. The stronger
gate put a spine output register 11.4 ps past the partition's mean, outside
its 10 ps share. The release layout places the partition again with the
``test_mode`` tree (three gate test pins had 320.2 ps of slew against the
320 ps limit), and there every SRAM input meets hold at FF by 10.1 ps or
more on the tree before repair:

.. code-block:: text

   SRAM input hold at FF on the tree, before repair (min / mean, ps)
                    release 1.2      first gated layout   release 1.3
   buffer wdata     5.2 / 19.2       -6.7 / 13.5          11.0 / 23.0
   buffer waddr     7.4 / 22.8       3.5 / 17.2           12.2 / 26.3
   buffer raddr     8.5 / 21.8       2.4 / 17.0           12.4 / 24.4
   VOQ wdata        11.7 / 17.8      8.2 / 14.3           10.1 / 17.1

So the SRAM inputs are held by the tap points, not by hold cells. The hold
cells that the route stage adds on global routes are about as many at the
SRAM inputs as in 1.2 (416 in front of SRAM inputs or of the inverters that
drive them, against 285 in 1.2).
The rest of the rise, from 5.63% to 6.09%, is on flop-to-flop paths. The
gated branch is about 30 ps deeper than the tap buffer was, and the tree
builder balances every sink to it, so the partition's mean flop latency
rose from 206.3 to 228.3 ps and every hold check has more unshared clock
path. The SRAM results depend on the placement: the first gated layout
shows what a less lucky tree does.

Gate enables
------------

From ``sram_gates.rpt`` of the partition's final stage: the worst enable is
a VOQ write enable through its ready and overflow terms, and the gate's
clock is 147 ps ahead of the launching flop.

.. code-block:: text

   Startpoint: u_ingress3.port_dest_q[3]$_DFF_P_
   Endpoint: u_ingress3.u_voq_sram.u_write_gate.u_gate (clock gating-check end-point)
    244.96  244.96   clock network delay (propagated)
     94.38  339.34 ^ u_ingress3.port_dest_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      2.36  805.85 v u_ingress3.u_voq_sram.u_write_gate.u_gate/ENA (ICGx1_ASAP7_75t_R)
     97.96 1097.96   clock network delay (propagated)
    -63.57 1011.87   library setup time
            206.02   slack (MET)
   hold at FF, worst gate enable (gen_slice[11] write gate): 121.63 slack (MET)

The macro pins' hold at FF on the final layout (``hold_func_FF.rpt``)::

   gen_slice[2].u_slice.u_buffer_sram.u_macro/waddr_in[3] (fakeregfile_64x64)  169.84  180.82   10.98 (MET)
   gen_slice[13].u_slice.u_buffer_sram.u_macro/wen_in (fakeregfile_64x64)  164.23  176.99   12.76 (MET)

Hold cells
----------

.. table:: Hold cells, share of cell area

   ========== =========== ===========
   Level      Release 1.2 Release 1.3
   ========== =========== ===========
   xbar_group 5.63%       6.09%
   xbar_core  1.20%       1.15%
   ========== =========== ===========

The shares check counts 2,718 hold cells in a partition and 559 in the top
(the flow counts 567 at the top). The top's route stage found 5 endpoints
under its 5 ps margin and repaired them with 468 cells, so the padding of
design review R36 did not come back there; the ECO stage padded 8 narrow
endpoints with 2 cells. Sign-off's hold at FF is +8.8 ps at both levels and
in flat timing.

IR drop
-------

Less current means less drop. Sign-off's IR check and the project's IR
split give, per rail and against each level's share:

.. table:: Static IR drop (% of the supply)

   ================ ============= ============= =============
   Rail and level   Share         Release 1.2   Release 1.3
   ================ ============= ============= =============
   VDD, partition   1.0           0.671         0.303
   VSS, partition   1.0           0.625         0.303
   VDD, top         2.0           1.542         1.118
   VSS, top         2.0           1.933         1.132
   VDD, sum         3.0           2.213         1.421
   VSS, sum         3.0           2.558         1.435
   ================ ============= ============= =============

The top's VSS margin grew from 0.07% to 0.87% of its share. The gates move
no current between macros: each SRAM now draws less on the same pins.

Pictures
--------

.. image:: images/xbar_group_final_1_3.png

.. image:: images/xbar_core_final_1_3.png

Not run
-------

The gated partition views are typical-only at the SRAMs, so every SRAM
figure is an estimate. Only the workload judges the activity, on RTL and in
sign-off's netlist run. No layout variant with register gates in the
partition was built, and the tap moves and the stronger gate were judged on
one layout each.
