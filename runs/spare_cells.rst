Spare cell clusters
===================

The base of release 1.5 holds spare cells for metal-only changes: 28
clusters in the partition and 16 along the spine of the top, four of them on
``axi_clk`` beside the register file (``flow/README.rst``, *Spare cells*).
We built both levels from synthesis to GDS with ``make final-xbar_group
views-xbar_group final-xbar_core THREADS=4`` on the sources of the spare
cells, and the same targets on main before them (100eea9), both at 908 ps.
All figures are the flow's own, on its extraction.

Unclocked spare flops
---------------------

The first timing of a tiny netlist with one cluster showed that the timer
takes the tie cell's output as a constant. With the enable at 0 and
``test_mode`` held at 0 in ``func``, the gate's output is constant, the
spare flops are unclocked, and the scan inputs behind them are unconstrained
endpoints, which stops every stage of the flow::

   Warning: There are 2 unclocked register/latch pins.
     spare_flop0/CLK
   Warning: There are 3 unconstrained endpoints.
     reg1/D

The functional SDC of each level now takes the spare gates' enables as
unknown (``set_logic_dc``), so the tree builder and the timer clock the
spare flops as a change will use them. The top's SDC also names the
partitions' gates, because the flat checks read it with the partition's
netlist in each instance.

Results
-------

.. table:: Stage reports before and after the spare cells

   ============================================ ==================== ====================
   figure                                       main (100eea9)       spare cells
   ============================================ ==================== ====================
   partition utilization, placed / final        46.3 / 47.9 %        46.7 / 48.1 %
   partition cell area with taps, final         3,160.0 um2          3,187.6 um2
   partition setup at SS / hold at FF, final    +73.2 / +8.8 ps      +31.2 / +6.0 ps
   partition hold cells, tree / final           2,286 / 3,356        1,307 / 2,809
                                                (7.29 %)             (5.95 %)
   partition flop mean at SS on the tree        260.5 ps             243.6 ps
   partition scan chains                        1,011 or 1,012       1,025 or 1,026
   top cell area with taps, final               3,477.9 um2          3,514.1 um2
   top setup at SS / hold at FF, final          +37.2 / +10.4 ps     +40.9 / +8.4 ps
   top hold cells, tree / final                 227 / 720 (1.48 %)   192 / 898 (1.83 %)
   top scan chains 16 to 19                     1,044 or 1,045       1,052 or 1,053
   ============================================ ==================== ====================

The spare cells are 448 in the partition (58.8 um2) and 256 at the top
(33.6 um2), every one of them still FIXED and of its first master in the
final DEF. The partition's worst setup path changed with the placement
(``u_ingress2.port_dest_q[1]`` to ``u_ingress2.count_q[39]``, 15 levels,
1,035 ps in cells), and it stays positive.

SRAM input hold at FF on the partition's tree, before repair (minimum slack
in ps, ``sram_hold_tree.rpt``; no pin fails in either build):

.. table:: SRAM input hold before repair

   ========================= ======== ============
   pins                      main     spare cells
   ========================= ======== ============
   output buffer wdata       6.5      3.8
   output buffer waddr       15.7     8.6
   output buffer raddr       15.8     8.3
   output buffer enables     26.6     21.0
   VOQ wdata                 9.2      7.2
   VOQ waddr                 13.4     7.1
   VOQ raddr                 17.1     14.2
   VOQ enables               28.6     21.9
   ========================= ======== ============

The flat clock report (``make clock-report CHECK_PARASITICS=flow``) passes.
At SS in ``func`` the spare flops on ``clk`` arrive at 539.3 to 561.4 ps,
against 542.0 to 565.3 ps for the other flops and a port register mean of
551.3 ps, and the eight on ``axi_clk`` at 546.6 to 547.0 ps, against 547.0
to 548.8 ps for the AXI port registers. The worst spare flop is 12.1 ps from
its clock's port register mean at SS and 13.1 ps at FF, against a bar of
45.4 ps. The spare distance check gives 16.8 um (registers) and 20.4 um
(logic) in the partition and 27.5 um, 9.6 um (AXI) and 28.3 um at the top.
The floorplan check, the scan shift runs of both levels, the equivalence
job of the placed partition and sign-off's ``equiv`` and ``rtl`` on both
final netlists pass with no new declaration. Every spare flop output
reaches only the scan input of the next flop in its chain.

Open
----

Sign-off's ``constrained`` check (``make early-xbar_group``) fails on the 28
spare gates' enables in ``func``: an enable taken as unknown has no arrival,
so it counts as an unconstrained endpoint. Without the SDC lines it fails
instead on the 30 scan inputs behind the spare flops, in both modes. An
input delay on the enables passes ``constrained`` but fails ``sdc``, which
refuses an input delay on an inner pin. Power was not measured.
