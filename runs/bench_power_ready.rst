Testbench ready for gated SRAM clocks
=====================================

The SRAM clock check of the release bench required both clock pins of every
SRAM to rise exactly once in every cycle, and the VOQ read check took the
read enable only after exactly one read clock edge. Both fail a design whose
SRAM clocks are gated by their enables, which is the largest power saving
left in the block (specification, *SRAM clocking*). The bench is locked after
this release, so the checks had to be brought to the rule that the power work
may use before it starts.

Cause and fix
-------------

A model with a gated clock sees no edge, so it cannot sample its own enable
at that edge. Each SRAM model now copies ``wen_in`` and ``ren_in`` into its
package whenever they change, and the bench samples all of them just before
it raises ``clk``. A side is accessed when its enable is 1 at that moment.
The clock check then asks, for each of the 160 clock pins and each cycle,
for exactly one rise while ``clk`` is high when the side was accessed, at
most one otherwise, none while ``clk`` is low, and a known enable. The VOQ
read check and the output buffer read count take the same samples, so
neither depends on a clock pin any more. The models find their entry from
their instance path as before, so RTL, both netlists and the flattened
mutant RTL are covered by the same code.

The enables are copied by one process per instance, which finds the entry,
copies both enables and only then waits for a change. Separate ``always``
blocks, as first written, could miss a change at time 0 that came before
the entry number was set, and leave a stale enable in the package.

The workload run also prints the SRAM activity over its throughput window
(4,000 cycles after 1,000 of warm-up), for the power work::

   SRAM activity VOQ read: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity VOQ write: 1.000 edges, 0.999 accesses per cycle per macro
   SRAM activity output buffer read: 1.000 edges, 0.248 accesses per cycle per macro
   SRAM activity output buffer write: 1.000 edges, 0.250 accesses per cycle per macro

With ``tests/cases/sram_clock_gated.patch`` applied to a copy, the edges
follow the accesses (0.999, 0.999, 0.248 and 0.250).

Faults and bad inputs
---------------------

Two faults in ``signoff/xbar_group.toml`` plant an SRAM clock bug in a copy.
``sram_clock_low_phase`` gives every VOQ write clock a second pulse 200 ps
into the low phase, which changes no port. ``sram_clock_dropped`` gates the
output buffer write clock by the read enable, so the edge is dropped in
every cycle that writes without reading. Sign-off catches both
(``--only lock,design,bench,faults``)::

   PASS  faults       2 of 2 items passed, 160 s
   sram_clock_low_phase: caught by bench:run/test=workload: BENCH FAIL, after:
     ERROR cycle 10: ingress 0 VOQ: SRAM write clock rose 1 times while clk was low
   sram_clock_dropped: caught by bench:run/test=workload: BENCH FAIL, after:
     ERROR cycle 87: group 1 buffer 15: SRAM write enable high at the rising edge of cycle 86,
     but its clock rose 0 times while clk was high

Each branch of the new checks was also seen to fail once in the simulator,
on a scratch copy of the RTL with one wrapper edited:

.. table:: Bad inputs on scratch copies (``workload``, simulator)

   ===================================== ===================================================================
   Change                                First error
   ===================================== ===================================================================
   both faults above                     as in the sign-off lines, in all 12 runs in both simulators
   VOQ write clock pulsed twice in high  ``ingress 0 VOQ: SRAM write clock rose 2 times in cycle 9, which
                                         has no access``
   VOQ read enable tied to 1             ``ingress 0: VOQ SRAM read enable 1 in cycle 9, but
                                         ing0_credit_valid 0``
   buffer read enable OR'd with x        ``group 0 buffer 0: SRAM read enable is x at the rising edge of
                                         cycle 9``
   ===================================== ===================================================================

Before and after
----------------

The release bench was run in the simulator on the same copies, and this
bench in both simulators. Every entry holds for all 12 runs.

.. table:: Bench results

   ============================================ ===================================== =====================
   Design                                       Release bench                         This bench
   ============================================ ===================================== =====================
   RTL as it is (SRAM clocks every cycle)       pass                                  pass
   every SRAM clock pin gated by its own enable fail (``VOQ SRAM read clock gave 0    pass
                                                edges in cycle 9``)
   ``sram_clock_low_phase``                     fail (``VOQ SRAM write clock gave 2   fail
                                                edges in cycle 9``)
   ``sram_clock_dropped``                       fail (``SRAM write clock gave 0 edges fail
                                                in cycle 9``)
   partition mutant 5 (``wclk`` inverted)       caught (record *Mutant survivors of   caught
                                                release 1.0*)
   ============================================ ===================================== =====================

.. table:: Mutant runs (``--only lock,design,bench,coverage,mutants``)

   ================ ========================== ============================ ========= ====================
   Configuration    All mutants (bar 26 of 30) Control logic (bar 14 of 20) Survivors Coverage
   ================ ========================== ============================ ========= ====================
   ``xbar_group``   29 of 30 (unchanged)       19 of 20 (unchanged)         6, 103    100% lines, branches
   ``xbar_core``    29 of 30 (unchanged)       19 of 20 (unchanged)         34, 93    100% lines, branches
   ================ ========================== ============================ ========= ====================

Partition mutant 5 is caught first in ``axi_registers``::

   ERROR cycle 10: ingress 1 VOQ: SRAM write clock rose 1 times while clk was low

The survivors are the ones listed in the testbench notes. The run list and
durations in the design files are unchanged, and the sign-off bench check
passes 15 of 15 items at both levels.

Other checks against power work
-------------------------------

Every other check of the bench was read for a register or SRAM that it
expects to be clocked in every cycle, or a read or load in a cycle that the
function does not fix. None of them looks at a clock pin or a register
inside the core.

.. table:: Checks that fix a cycle or a clock

   ======================================= ======================================= ======================================
   Check                                   What it assumes                         Decision
   ======================================= ======================================= ======================================
   SRAM clocks                             each pin rises in every cycle           generalized to the access rule
                                                                                   (specification, *SRAM clocking*)
   VOQ reads, sample                       one read clock edge per cycle           generalized: enable sampled at
                                                                                   ``clk``
   VOQ reads, cycle                        the VOQ is read in the cycle in which   kept: the cell path puts the read in
                                           the credit is on the pins               cycle S+2 with the credit on the pins,
                                                                                   and the credit-before-read argument
                                                                                   rests on it (specification, *Cell
                                                                                   path*, and *Arbiter*, rule 6)
   Output buffer reads, count              reads counted at ``rclk`` edges         generalized: accesses sampled at
                                                                                   ``clk``
   Output buffer reads, lead of 4          the word reaches the pins 3 or 4 cycles kept: cycles 10 to 14 of the cell
                                           after the read                          path, with the near group's extra
                                                                                   register (specification, *Cell path*)
   Latency at most 16 cycles               the fixed pipeline                      kept: specification, *Overview*
   Credit within S + 2 cycles (hotspot)    grant timing after a column reopens     kept: specification, *Arbiter*, rules
                                                                                   2 to 6 and the occupancy loop
   Credit within 13 cycles of a resume     write timing and grant depth            kept: specification, *Verification*,
                                                                                   and *Kassel-XBAR interface*, *Port
                                                                                   enable*
   Outputs low 8 cycles into a core reset  reset synchronizer depth                kept: *Kassel-XBAR interface*,
                                                                                   *Resets*
   First-ready-cycle cell delivered        port registers load in every cycle      kept: specification, *Ingress*, which
                                                                                   rules out a clock gate there
   ``axi_clk_out`` edges                   divider and test clock mux              kept: a port, given in the
                                                                                   specification's *Clocks* and *Resets*
   ======================================= ======================================= ======================================

The read-data register at the spine edge and the crossbar's write register
are already clock-gated, and no check depends on them loading in a given
cycle beyond what the ports show.

Netlists and other benches
--------------------------

The partition's netlist runs (``--only design,gatesim``) pass 24 of 24 with
the new checks active, on the synthesized and final netlists of the release
1.1 partition, whose RTL this work did not change. They ran from a scratch
copy of the sources whose build folder points at that build::

   PASS  gatesim      24 of 24 items passed, 258 s
   VOQ reads checked against credits: 80000 on 16 ports, at least 5000 per port
   output buffer reads checked against delivered words: 80000 on 64 buffers, at most 3 in flight

The four-state reset run, which also uses the SRAM models, passes in all
three reset orders (``XSTATE PASS``).

What was not run
----------------

* The top's netlist runs. The models find their entries by the same names
  in the top's netlist, but that run was not repeated.
* The gated case on a netlist. It was run on RTL only, in sign-off's bench
  check and in the simulator, and no power figure was taken from it.
* The scan shift runs, which instantiate the SRAM models but do not use
  their packages.
* The ECO's patched bench. Its patches are already part of the sources, so
  they no longer apply, and that target stops before the bench runs. This
  work did not change that.
