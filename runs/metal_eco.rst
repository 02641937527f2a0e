Metal-only ECO: STATUS register
===============================

Release 1.5 adds STATUS at 0x004 of the register file (``eco/README.rst``,
and the interface document's patch) as a change of metal and vias on the
routed base top. The base's sources stay as they are. ``make eco-sources``
applies the five patches of ``eco/`` to a copy, and ``make eco-masks-xbar_core``
runs the stage on ``build/xbar_core/final``: the gate map's taps are proved
on the base's netlist (``scripts/eco_map.py``), ``flow/eco/status.tcl`` moves
pins onto the spare cells of its table, ``scripts/net_layers.py`` lists the
layers of every net that it taps or cuts, the new branches are routed in a
scratch session and spliced into the base's DEF, and the result is checked
and streamed. The partitions are not touched. Figures below are those of the
Release 1.5 run unless a paragraph names the trial.

The netlist change
------------------

66 pins are on other nets than in the base, and no cell is added, removed or
resized. 63 of them are pins of 19 spare cells and one clock gate in the four
AXI clusters, and three are base pins that the change cuts: the write decode
inverter ``_34958_/A`` (a write to word 1 now gets OKAY), and the D pins of
``u_regfile.rdata_q[0]`` and ``u_regfile.read_error_q``, whose old next-state
nets now feed the new AO22s. The spare flop ``spare_01_flop0`` holds the
inverse of ACCESS_ERROR. Its cluster's gate enable moves from the tie-low to
the tie-high net, so the flop clocks at the insertion delay that the base
tree gave it.

.. table:: Spare table (``flow/eco/status.tcl``)

   ========== ==================================================== ============================================
   cluster    cells taken                                          function
   ========== ==================================================== ============================================
   0          ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``ao0``,   write decode of words 0 and 1, the clear
              ``ao1``                                              lane, the B and R handshakes
   1          ``nand0``, ``nand1``, ``nor0``, ``inv0``, ``ao1``,   ACCESS_ERROR's next state, the register,
              ``flop0``, ``gate0`` (enable high)                   its clock
   2          ``nand0``, ``nor0``, ``nor1``, ``ao0``, ``ao1``      read decode of word 1, ``rdata_q[0]`` and
                                                                   ``read_error_q`` next state
   3          ``nor0``, ``ao0``                                    read of word 1 accepted, the SLVERR set
   ========== ==================================================== ============================================

That is 19 of the 44 logic cells and one of the eight flops of the four AXI
clusters. The taps are five internal nets of synthesis (write execute, the
write word's high and middle zeros, read accept and two read address
decodes), the synchronized AXI reset, register outputs, the two response
inverters, the B and R valid gates and four port buffers. Each tap's function
and the function of the net that the write decode cut leaves were proved on
the base's netlist over all their inputs before the edit.

Layers of the candidate nets
----------------------------

``scripts/net_layers.py`` lists, on the base's DEF, each net that the edit
cuts or taps and its wire by layer. No candidate needs a layer above M5: the
nearest M2 to M5 segment of every tapped net with wire is 3.3 to 35.4 um from
its new pin (the longest is the STATUS flop's own output to the read-data
AO22 of cluster 2), and two nets (``rdata_q[0]``'s and ``read_error_q``'s old
next state) lose all their wire to the cut and are routed whole from their
drivers. An example from ``net_layers.rpt``::

   _21151_:spare_02_ao1/A1        M2 0.1 M3 0.2 V1 1 V2 2       tap none on the low layers
   u_regfile.read_error_q$_SDFFE_PP0P_/D  M2 0.1 M3 0.2 V1 1 V2 2  cut removes {'M2': 99, 'M3': 162, 'V1': 1, 'V2': 2}
   spare_01_high:spare_01_gate0/ENA  M2 0.7 V1 3                   tap at 0.21 um on M2-M5

Routing
-------

The cuts remove only the stub from each moved pin back to the nearest
branch point. In the scratch session every other net is held as fixed metal,
and each tapped net gets a pin over its nearest low-layer segment. The
branches are routed with the layers limited to M1 to M5 (613 um of wire, 381
vias: M2 65 um, M3 256 um, M4 239 um, M5 52 um) and spliced back into the
base's DEF. The router's check of the spliced layout finds no violation, and
the antenna check none.

The first trial routed on M2 to M5 only and left 6 violations on the spliced
layout, two end-of-line spacing pairs on M2 between the B1 and B2 pins of two
AO22s, where both branches met their pins on one track. With M1 allowed for
pin access the router found other access points, and the check came to 0.
An earlier try of the routing method with plain incremental routing on the
release 1.4 top moved M6 and M7 wires of a touched net (run record *Routing trial
of a metal-only ECO*), which is why the branches are routed apart.

Masks
-----

``scripts/gds_compare.py --layers`` compares the base's and the ECO's GDS,
both streamed from their DEFs with the same partition GDS:

.. table:: Shapes that differ, by layer

   ====== =================== ====================
   layer  only in the base    only in the ECO
   ====== =================== ====================
   M1     42                  74
   M2     78                  338
   M3     8                   439
   M4     0                   230
   M5     0                   36
   V1     42                  60
   V2     6                   164
   V3     0                   128
   V4     0                   24
   ====== =================== ====================

The masks of the change are M1, M2, M3, M4, M5, V1, V2, V3 and V4, nine
masks. M6 to M9 and V5 to V8 are equal, as are the base layers, which
sign-off's ``frozen`` check confirms.

Sign-off
--------

``signoff/xbar_core_eco.toml`` includes the same limits and shared settings
as the base top, and its ``[frozen]`` table starts from the base's routed DEF
and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with ``layers`` M6 to M9 and V5 to V8. Its goals bound cells
added, removed, resized and moved at 0, with the period and power goals of
the base. The lines of the trial run on the first routed spare base::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed
   goals: cells_added 2 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0

The two cells added were the tie-high cells of clusters 1 and 2, which had
no load in that base (run record *Spare cell clusters*). The base now ties
the spare buffers' inputs high. Sign-off paired the spare flop with the RTL's
``access_error_q`` and proved every point, the inverted storage included,
with no declaration. In the Release 1.5 run::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed    (4,214 registers, 1,178 outputs, 1,216 macro inputs)
   PASS  rtl          6 of 6 items passed
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
          own_power_mw 12.917 (at most 13), period_ns 0.908 (at most 0.909)
   figures: nets_rerouted 47
   SIGNOFF PASS xbar_core_eco: 31 passed; not applicable: antenna, rebuilt, record

Setup is +37.0 ps against the base's +37.6 ps and hold +1.8 ps as in the
base, and the STATUS flop sits among the AXI port registers at 538.7 ps,
1.1 ps from their mean. The top's own cells draw 12.917 mW on the patched
bench's workload against the base's 12.974 mW on its own, and the four AXI
clusters 2.8 uW against 0.8 uW in the base, so the change costs about 2 uW
of its own and the patched workload's other traffic the rest.

What was not run
----------------

The change was not built as a layout of its own from the patched RTL. The
antenna check of the ECO's routes found nothing to mend, so a layer jump was
never needed. The trial's power comparison between base and ECO mixes the
change with the patched bench's other workload (see the spare cell record).
