Partition to GDS and its whole sign-off runs
=============================================

``xbar_group`` at ARB_SLOTS 4 went from its placed database through the
clock tree, hold repair at SS and FF in both modes, routing on M1 to M6, an
ECO stage on the routed database, fill and GDS (``make final-xbar_group``),
and then through three whole runs of the sign-off command.

Clock tree and routing
----------------------

The SRAM clock pins hang on the register tree through their own taps, so
they arrive about 50 ps ahead of the flops, and the boundary registers sit
near the partition's mean arrival. The flow's own timing on the final
layout (flow of commit 1e9e995):

.. table:: Final layout, flow timing

   ========================================= =========================
   Figure                                    Value
   ========================================= =========================
   flop insertion at SS                      224.3 to 245.1 ps (mean 233.2)
   SRAM clock pins at SS                     177.1 to 186.3 ps (-56 to -47 from the mean)
   spine output registers from the mean      -7.8 to +11.9 ps
   setup WNS at SS / FF                      +22.1 / +174.1 ps
   hold WNS at SS / FF                       +23.8 / +4.9 ps
   hold cells                                3,253 cells, 207.2 um2, 6.72% of cell area
   utilization (flow's core)                 48.0%
   global-route overflow, router violations  none, 0
   ========================================= =========================

Note that the spine output registers reach 11.9 ps past the mean, against
the 10 ps that the clock plan budgets for boundary registers.

Sign-off runs
-------------

The first whole run (before commit f21324a) failed three checks::

   FAIL  gatesim      0 of 24 items: xbar_scheduler.sv:89: Assertion failed ... gen_bounds[0]
   FAIL  ir           drop/VDD: 1.4991 % (at most 1), 10.5 mV at gen_slice[7]...u_macro (113.756, 92.016)
                      drop/VSS: 1.3579 % (at most 1), 9.5 mV at gen_slice[15]...u_macro (113.756, 18.048)
   FAIL  record       runs/signoff.csv has no row for xbar_group

The assertion fired from a random start before any reset had acted, since
the reset chain's plain flops can read released for two cycles; the
assertions now wait for a first reset (commit 2ade214). Each SRAM draws its
current at one place and the buffer SRAMs at the spine edge dropped most,
so the M5 straps over the SRAMs' M4 supply stripes went from a 5.4 um to a
2.7 um pitch (commit f21324a). The drop fell to 0.67%.

The second and third runs pass every check but one::

   FAIL  electrical   slew/func/SS: 20 pins over; worst rebuffer736/A 0.3741 ns (at most 0.32)

The 20 pins are on the ``scan_en`` buffer tree (the SE pins of crossbar and
read-data registers and the buffers that feed them). Both modes hold
``scan_en`` constant by case analysis, so the flow's timer sees no slew on
that tree at all and its design repair never touches it, while the sign-off
command times slews on constant nets too. Adding a 20% margin to the ECO's
design repair (third run) changed nothing on these nets. The fix belongs
in the scan-enable tree itself (smaller fanout per buffer) or in a design
repair with the case analysis lifted; the item stays in the pending list.

.. table:: Before and after

   ================ ======== ============ ========== ========== =========
   Run              gatesim  IR VDD/VSS   slew (SS)  setup SS   hold FF
   ================ ======== ============ ========== ========== =========
   first            fail     1.50/1.36%   pass       +52.3 ps   +5.7 ps
   second, third    pass     0.67/0.63%   374 ps     +36.7 ps   +5.0 ps
   ================ ======== ============ ========== ========== =========

The sign-off figures of the last run are in ``runs/signoff.csv``. Every
timing figure rests on the SRAMs' typical-only view with a 10% derate, so
it is an estimate.

.. image:: images/xbar_group_final.png
   :width: 360
