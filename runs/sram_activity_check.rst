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

What was not checked
--------------------

The check judges each side over all of its macros, so a gate held open in
one macro alone adds 0.75 / 64 = 0.012 to the output buffer write figure
and 0.001 / 16 to a VOQ side. The first fails the check. The second prints
no change and passes, and so would any gate that opens in fewer extra
cycles than the rounding shows. Such a single open VOQ gate costs an
estimated 0.003 mW on the typical view. Only the workload is judged, and
only on the RTL. The netlists were not run, and neither were the other 11
tests, which print no activity figures.

The two older SRAM clock faults of ``signoff/xbar_group.toml``
(``sram_clock_low_phase`` and ``sram_clock_dropped``) were written against
the wrappers with free-running clocks and no longer apply since the clock
gates went in (``signoff run signoff/xbar_group.toml --only faults``:
``ERROR faults 0 of 2 items passed``, ``1 out of 1 hunk FAILED`` for both).
This work did not change them.
