Top level closure: ingress, port buffers and the grid
=====================================================

The top's first whole run (layout of ebea950) failed on the ingress inputs,
the missing port buffers, the grid and two items that needed a recording run
of the partition. This record follows the top through three layouts, all on
the partition layout of 8253a4e, and one whole diagnostic run (not a
recording run) on the layout of 256247d.

Ingress
-------

The first run's worst paths::

   FAIL  slack   setup/func/SS: -0.0227 ns, ing6_dest[1] to u_group1/ing2_dest[1]
   FAIL  slack   hold/func/FF: -0.0037 ns, ing11_dest[1] to u_group2/ing3_dest[1]
   FAIL  electrical   port_buffers: 1200 ports meet a macro pin with no buffer

The partition view asked for up to 274 ps of setup at its ingress pins,
because the pins fed a clock-gate enable and a 16-way select before the
first register. The partition now takes each pin into a plain port register
(RTL of d17f49f), the top has strips of rows along its west and east edges
with a BUFx2 on every ingress port, and the partition's ingress budgets
carry the top's clock derate and 10 ps of centring. On the layout of 256247d
the ingress inputs have +183.0 ps of setup at SS and +18.8 ps of hold at FF
in the flow's own timing, and sign-off's slack and electrical checks pass::

   PASS  slack        setup/func/SS: 0.049705 ns, u_spine.egr_cells_q[288] to u_spine.egr_cells_q[318]
   PASS  electrical   slew/func/SS: 0 pins over; worst ...u_egress_gate.u_gate/SE 0.2231 ns (at most 0.32)

Design repair now runs in the top's ECO, because the first layout of the new
flow (65d760e) left 11 clock-gate enables over the slew limit: their
drivers sit in the middle of the spine, 150 um from gates that the tree
stage moved next to their registers.

Grid
----

The grid on the layout of ebea950 dropped 2.207% on VDD at a hold buffer at
the south end of the spine, where the first M5 pair stood 10.5 um in from
the rows' west edge. M5 and M6 pairs now come in equal shares of each
stretch of rows. That moved the spine's worst point below 1.2% in a check
with the layout tool's own grid analysis, but the diagnostic run of 256247d
read far more::

   FAIL  ir   drop/VDD: 5.6083 % (at most 2), 39.3 mV at u_group1 (64.368, 74.337)
   FAIL  ir   drop/VSS: 4.822 % (at most 2), 33.8 mV at u_group0 (64.368, 220.833)

That run was the first in which the partition's own run said PASS on the
same GDS, so the top counted each partition with that run's 141.7 mW, drawn
at the partition's centre column on each of its M6 supply pins. Most of the
drop was the 2.2 um of 0.288 um pin between that column and the nearest M7
strap (4.6 mA over 2.9 ohm, 13 mV). A denser grid everywhere (M7 every
5.4 um, M8 and M9 every 10.8 um) read 2.9% on VDD. The grid now puts an M7
pair right over each partition's centre column, with M8 pairs every 5.4 um
and M9 pairs every 10.8 um, and sign-off's power and IR checks read::

   PASS  ir   drop/VDD: 1.5433 % (at most 2), 10.8 mV at u_group3 (244.512, 74.337)
   PASS  ir   drop/VSS: 1.9339 % (at most 2), 13.5 mV at u_group0 (64.368, 220.833)

Note that sign-off's partition power includes the SRAMs' Liberty power
(about 6.5 mW each) on top of the specification's 1.0 and 1.5 mW
allowances, so the top's grid carries more than the specification counts.

Crossings
---------

With ``scan_en`` timed as an input in shift, the scan muxes' functional
inputs are live there, and the crossing check found both reset pins
reaching 1,924 registers through the test-mode reset bypass. A
``[[crossing]]`` entry for shift states that the tester holds both pins high
while the chains shift.

.. table:: Before and after (sign-off unless marked)

   ================================= ================ ================ ================
   Figure                            ebea950          256247d          868cb5b
   ================================= ================ ================ ================
   setup at SS                       -22.7 ps         +49.7 ps         see release run
   hold at FF                        -3.7 ps          +8.1 ps          see release run
   ingress ports without a buffer    1,200            0                0
   IR drop, VDD / VSS                2.207 / 1.966%   5.608 / 4.822%   1.543 / 1.934%
   levels                            fail             pass             pass
   crossings                         pass             fail (shift)     entry added
   drc, lvs                          pass             pass             see release run
   ================================= ================ ================ ================

The grid of 868cb5b was judged by sign-off's power and IR checks alone on
its own layout; the release run judges it whole.

The routed top with the grid of 868cb5b (the release run):

.. image:: images/xbar_core_final_868cb5b.png
