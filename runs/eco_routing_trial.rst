Routing trial of a metal-only ECO
=================================

The release 1.5 change must lie in M1 to M5 and V1 to V4 of the routed top. We tried the
routing of such a change on the release 1.4 top (final stage of ff61b14, with its partition
views and GDS) before any spare cell exists. Existing cells of the register file stood in for
spares, and their function did not matter. The edit script stayed in the build folder. The
routing method is ``make eco-route-xbar_core`` (scripts of 04585ee), described in the flow
README under *Metal-only ECO of the top*.

.. table:: Stand-in edits

   ======================================= ================ =============== =========================
   pin                                     old net          new net         what it tries
   ======================================= ================ =============== =========================
   ``_22383_/A`` (INVx1)                   ``_01086_``      ``net2336``     tap of AXI read address
                                                                            bit 2, 21 um on M7 here
   ``_22340_/A`` (INVx1)                   ``_00033_``      ``_09350_``     tap of the synchronized
                                                                            AXI reset, M2 and M3 only
   ``rebuffer6089/Y`` (BUFx2)              ``net6090``      ``eco_trial_d`` output onto a new net
   ``u_regfile.rdata_q[5]/D``              ``_08854_``      ``eco_trial_d`` register D pin cut over
   ======================================= ================ =============== =========================

Plain incremental routing
-------------------------

We first made the same edits in an incremental session (``global_route -start_incremental``,
the pin moves, ``set_routing_layers -signal M2-M5``, ``global_route -end_incremental``,
``detailed_route``). The router took out the wires of the four nets whose pins changed and
routed them again whole, and it joined the new load of ``net2336`` to that net's M7 wire with
a new V5 and V6 stack. Sign-off's ``frozen`` check failed on it::

    fail layer/M6: 1 changes: net2336 (VIA56 new at 152.844 8.016)
    fail layer/M7: 1 changes: net2336 (VIA67 new at 152.848 8.016)

Destroying the touched nets' wires first, as the release 1.1 ECO did, also lost the M6 and M7
wires of ``_00033_``. With ``-top_routing_layer M5`` on ``detailed_route`` the router routed
anew all 4,008 nets that have wire above M5. Excerpts are in ``tools/logs/eco_routing.txt``.

Scratch session and splice
--------------------------

Every net but the new branches was then held as special metal in a copy of the DEF, so the
router could move nothing else. The first edit took the reset tap from ``_20364_/A``, whose
old net climbs to M7 before it branches. The cut on M5 left the M5 to M7 part as dead ends
(11 faults in the router's wiring check) and an M5 landing under the minimum area. The splice
script now refuses such a cut, ``scripts/net_layers.py`` flags it (``stub reaches M6: NEEDS
M6``), and the trial moved to ``_22340_/A``, whose stub ends on M3. The router also laid metal
along both tap segments, which the wiring check listed as overlaps, so the splice drops the
branch metal that lies inside a tap segment.

.. table:: Cuts and branches

   ================== ============================== ========================================
   net                cut from the moved pin         new branch
   ================== ============================== ========================================
   ``_00033_``        M2 0.02 um, M3 0.09 um, V1, V2 none
   ``_01086_``        M2 0.02 um, V1, V2             none
   ``_08854_``        all its wire (one pin left)    none
   ``net6090``        all its wire (one pin left)    none
   ``net2336``        none                           M5 3.74 um, M4 0.21 um, M3 and M2
                                                     0.07 um, 7 vias, tapped on an M4 segment
                                                     3.8 um from the pin
   ``_09350_``        none                           M5 1.18 um, M4 0.52 um, M3 and M2
                                                     0.07 um, 6 vias, tapped on an M3
                                                     segment 1.6 um from the pin
   ``eco_trial_d``    none                           M4 1.32 um, M3 0.22 um, M2 0.14 um,
                                                     5 vias
   ================== ============================== ========================================

Results
-------

=========================================== ===========================================
figure                                      patched top
=========================================== ===========================================
router's checker on the patched DEF         0 violations
sign-off ``routing``                        pass, 0 router violations, no open or short
``check_antennas``                          0 nets, 0 pins (the kit has no antenna rules,
                                            sign-off ``antenna`` is N/A)
sign-off ``frozen`` against the base        14 of 14 items pass, cells added, removed,
                                            resized, moved 0, nets rerouted 7
layers that differ from the base's GDS      M1 M2 M3 M4 M5 V1 V2 V3 V4
M6 to M9, V5 to V8                          equal (GDS comparison and ``frozen``)
run time, edit to checked DEF               21 s (scratch DEF 11 s, routing 3 s,
                                            splice 4 s, checker 0.5 s)
=========================================== ===========================================

The plain incremental run, streamed the same way, differs from the base in M1 to M7 and V1 to
V6, and the comparison fails on ``GDS FROZEN LAYERS DIFFER M6 M7 V5 V6``.

Open
----

``net6090`` lost its only driver to the stand-in output move, so the checker notes one net
without a driver. A spare cell's output has no net, so the real change will not do this.
The router's report of the scratch session lists 17 markers, all between a tap pin and the held
copy of its own net, and it is not judged. Timing, equivalence, sign-off's DRC and LVS and
power were not run on the trial, since the stand-in edits have no function. The base GDS in the
release cache was streamed with another partition GDS than the one kept beside it (186 against
190 cells), so the masks were compared with both DEFs streamed again from the same partition
GDS.
