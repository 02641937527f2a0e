SRAM activity check
===================

Since the SRAM clock gates went into the wrappers, the power saving rests
on each gate passing the clock only in the cycles that access its side. The
testbench does not hold the design to that. Its SRAM clock check asks for
an edge in every access cycle but accepts one in a cycle without an access,
so that the ungated clocks of release 1.2 passed too. A gate whose enable
is stuck at 1 therefore passes every bench run, and sign-off counts such a
mutant as a survivor. The bench is locked, so the fix is a check of our
own.

Cause and fix
-------------

The workload run already prints the clock edges and the accesses per cycle
and macro of each SRAM side over its 4,000 measured cycles. We now run that
test on the RTL of the whole core in the simulator (``make
sram-activity``), with the files, defines and plusargs that sign-off uses,
and ``scripts/sram_activity.py`` holds each side's edges to its accesses
(*Kassel-XBAR checks beside sign-off*, *SRAM clock activity*). The target
runs in CI and in ``make signoff``.

To show the gap and the check, ``tests/faults/sram_gate_open.patch`` ties
the enable of the write clock gate in the output buffer wrapper to 1. The
macro still writes only where ``wen_in`` is set, so no port changes. With
the patch in a scratch copy, sign-off's bench check passes as before::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 67 s

All 12 bench runs also pass in the simulator (``BENCH PASS``, exit 0). The
workload's own lines show the open gate::

   SRAM activity output buffer write: 1.000 edges, 0.250 accesses per cycle per macro

and ``make sram-activity`` fails on it::

   output buffer write   1.000     0.250   0.750  FAIL
   FAIL  output buffer write: 1.000 edges exceed 0.250 accesses per cycle per macro (build/sram_activity/workload.log)
   SRAM ACTIVITY FAIL

The first version of the script allowed edges 0.001 above the accesses for
the rounding of the printed figures. That margin is not needed, because
both figures are counts over the same macros and cycles and rounding keeps
their order, and it hid a second case. With the read gate of every VOQ SRAM
held open (``tests/faults/sram_voq_gate_open.patch``), sign-off's bench
again passes 15 of 15 items and all 12 runs pass in the simulator, but the
VOQ is read in 0.999 of the cycles, so the gate adds only 0.001::

   SRAM activity VOQ read: 1.000 edges, 0.999 accesses per cycle per macro

The script with the margin passed this log. It now allows no excess and
fails it::

   FAIL  VOQ read: 1.000 edges exceed 0.999 accesses per cycle per macro (build/sram_activity/workload.log)

Both patches are faults of ``signoff/xbar_core.toml`` with the command
``make sram-activity``. Sign-off runs the command on a clean copy, which
passes, and on each patched copy
(``signoff run signoff/xbar_core.toml --only faults -j 4``)::

   PASS  faults       2 of 2 items passed, 9 s
   sram_gate_open: the command exited with 2 and printed 'output buffer write: 1.000 edges exceed'
   sram_voq_gate_open: the command exited with 2 and printed 'VOQ read: 1.000 edges exceed 0.999 accesses'

Figures
-------

.. table:: Edges / accesses per cycle and macro, ``workload``, seed 1, simulator

   ==================== ============= =================== ================= =================
   Side                 Gated RTL     Output buffer write VOQ read gate     VOQ read gate,
                                      gate held open      held open         0.001 margin
   ==================== ============= =================== ================= =================
   VOQ write            0.999 / 0.999 0.999 / 0.999       0.999 / 0.999     0.999 / 0.999
   VOQ read             0.999 / 0.999 0.999 / 0.999       **1.000 / 0.999** 1.000 / 0.999
   output buffer write  0.250 / 0.250 **1.000 / 0.250**   0.250 / 0.250     0.250 / 0.250
   output buffer read   0.248 / 0.248 0.248 / 0.248       0.248 / 0.248     0.248 / 0.248
   testbench, 12 runs   pass          pass                pass              pass
   check                PASS          FAIL                FAIL              PASS (missed)
   ==================== ============= =================== ================= =================

Sign-off's own workload run (Verilator) printed the same figures for both
patched copies, and the simulator's throughput equals sign-off's (0.990
over 5,454 cycles). ``make sram-activity`` took 4.2 to 4.5 s of wall time
in three runs, of which the simulation is about 2 s and the rest is make
reading the design file. Sign-off's fault check took 9 s for the clean copy
and both patched ones.

Bad inputs
----------

The script was seen to fail once on each kind of bad input, on copies of
the gated design's log edited by hand:

.. table:: Bad inputs to ``scripts/sram_activity.py``

   ========================================= ==================================================
   Input                                     Result
   ========================================= ==================================================
   log missing                               ``log is missing``, exit 1
   VOQ read line removed                     ``no SRAM activity line for VOQ read``, exit 1
   VOQ write line twice                      ``2 SRAM activity lines for VOQ write``, exit 1
   VOQ read line saying no macro was found   ``cannot read``, exit 1
   ``BENCH PASS`` removed                    ``the run has no BENCH PASS line``, exit 1
   output buffer read edges 0.249 for 0.248  ``0.249 edges exceed 0.248 accesses``, exit 1
   output buffer read edges 0.250 for 0.248  ``0.250 edges exceed 0.248 accesses``, exit 1
   no log named                              usage message, exit 2
   ========================================= ==================================================

Per-pin lines
-------------

The figures above average over every macro of a side. A gate held open in
one macro alone adds 0.75 / 64 = 0.012 to the output buffer write figure,
which fails, but only about 0.00006 to a VOQ side, which prints no change.
The partition's mutant run had such a survivor, the test enable of one VOQ
write gate inverted. We therefore added a monitor
(``tests/activity/xbar_sram_monitor.sv``) that is bound into both SRAM
models in this run only and prints one line for each of the 160 clock pins.
``scripts/sram_activity.py`` now also requires each pin's edges to equal
its accesses, every pin to be found once, and each side's pins to add up to
its summary line.

The first version counted the 4,000 window cycles only. To show the gap,
``tests/faults/sram_one_gate_open.patch`` inverts the test_mode of ingress
port 3 in the partition, which opens both gates of its VOQ SRAM in all four
copies. All 12 bench runs pass on it in the simulator, and the summary
lines are those of the clean design. The window counts failed five of the
eight pins::

   FAIL  u_group0.u_ingress3.u_voq_sram rclk: 4000 edges exceed 3996 accesses
   FAIL  u_group2.u_ingress3.u_voq_sram wclk: 4000 edges exceed 3997 accesses

The write pins of groups 0, 1 and 3 passed, because their VOQs are written
in all 4,000 cycles. So are 11 of the 16 VOQ write pins of the clean
design, and a gate that is open in an accessed cycle adds no edge. The
monitor now also counts the cycles after the window (374 in this run: the
drain and the final counter reads), where a VOQ write pin is accessed in 2
to 16 cycles. The fault then fails on all eight pins, and the patch is the
fault ``sram_one_gate_open`` of ``signoff/xbar_core.toml``::

   FAIL  u_group0.u_ingress3.u_voq_sram wclk: 374 edges exceed 2 accesses after the window

To check the mutant's own case, we held the write gate latch of
``u_groupG.u_ingress3.u_voq_sram`` at 1 with a force in a scratch file, in
one group at a time. The bench passed all four runs, the summary lines did
not change, and the check failed each of them on that pin alone. With the
window counts only, it would have passed groups 0, 1 and 3.

.. table:: One VOQ write gate held open, ``workload``, seed 1, simulator

   ======== ===================== ===================== =================
   Group    Window edges /        After edges /         Check
            accesses              accesses
   ======== ===================== ===================== =================
   0        4000 / 4000           374 / 2               FAIL (after)
   1        4000 / 4000           374 / 2               FAIL (after)
   2        **4000 / 3997**       374 / 5               FAIL (both)
   3        4000 / 4000           374 / 2               FAIL (after)
   ======== ===================== ===================== =================

On the clean design all 160 pins have as many edges as accesses in both
spans, and the pins of each side give its summary figures:

.. table:: Pin sums of the clean design, ``make sram-activity``

   ==================== ===== ============== ==============
   Side                 Pins  Window         After window
   ==================== ===== ============== ==============
   VOQ write            16    63964 / 63964  68 / 68
   VOQ read             16    63906 / 63906  258 / 258
   output buffer write  64    63906 / 63906  290 / 290
   output buffer read   64    63372 / 63372  1216 / 1216
   ==================== ===== ============== ==============

``signoff run signoff/xbar_core.toml --only faults -j 2`` passed the clean
copy and all three faults (``PASS  faults  3 of 3 items passed, 13 s``).
``make sram-activity`` still takes about 4.0 s.

The new lines were seen to fail once on each kind of bad input, again on
hand-edited copies of the clean log:

.. table:: Bad pin lines

   ============================================ ===============================================
   Input                                        Result
   ============================================ ===============================================
   one pin line removed                         ``no SRAM pin activity line for ...``, exit 1
   one pin line twice                           ``2 SRAM pin activity lines for ...``, exit 1
   edges not a number                           ``cannot read``, exit 1
   slice index 44                               ``unknown SRAM pin``, exit 1
   accesses raised above the edges              ``fewer than its 9999 accesses``, exit 1
   edges after the window raised to 999         ``999 edges exceed 2 accesses``, exit 1
   one pin with 3999 window cycles              ``do not agree on the cycles``, exit 1
   0 cycles after the window                    ``count no cycle after the window``, exit 1
   summary line changed to 0.249                ``the pin lines give 0.248 edges ...``, exit 1
   all pin lines removed                        160 missing lines, exit 1
   ============================================ ===============================================

What was not checked
--------------------

Only the workload is judged, and only on the RTL. The netlists were not
run, and neither were the other 11 tests. A gate that opens only in cycles
that access its side costs no power and is not seen. The partition's
mutant run was not repeated, because sign-off's mutant check runs the
bench alone and does not run this check, so the mutant still counts as a
survivor there.

The two older SRAM clock faults of ``signoff/xbar_group.toml``
(``sram_clock_low_phase`` and ``sram_clock_dropped``) were written against
the wrappers with free-running clocks and no longer apply since the clock
gates went in (``signoff run signoff/xbar_group.toml --only faults``:
``ERROR faults 0 of 2 items passed``, ``1 out of 1 hunk FAILED`` for both).
This work did not change them.
