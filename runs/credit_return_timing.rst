Column close and reopen timing in the testbench
===============================================

The top's mutant draw left one survivor that changes the ports: mutant 34,
``u_group0.u_arbiter.gen_column[8].open_change[2]`` held at 1 (the select
input of ``open_candidate`` in ``rtl/xbar_arbiter.sv``). Each column circuit
forms the next open flag for every possible change of free(j), and
``open_change[2]`` is the one for a net change of one grant. Circuit 8 holds
the state of output (rotation + 8) mod 16, so every buffer of group 0 passes
through it once in 16 cycles.

Cause
-----

With the mutant, a cycle in which one net grant takes free(j) from 4 to 3 at
circuit 8 leaves the column open for one more cycle. A grant in that cycle
lands in a column that should be closed. At most three stages reach a
column in a cycle, so the buffer can reach 0 free entries but never
overflows, and no word is lost or reordered. Only the cycle of a credit
moves. The mutated top was run next to the unmutated one with every credit
and egress valid printed, and the first differences are at the credit pins.

.. table:: First port difference, mutant 34 against the design

   ======================= ===== ====================================================
   Run                     Cycle Difference
   ======================= ===== ====================================================
   ``egress_backpressure`` 364   ``ing3_credit_dest`` is 0 instead of 7
   ``hotspot``             4824  an extra credit on ``ing0`` for destination 13
   ``mixed``               3801  extra credits on ``ing0`` and ``ing2`` for destination 14,
                                 in cycles 3801 and 3802
   ======================= ===== ====================================================

The old bench could not see this because it checked the hysteresis only by
counting cells, and a one-cycle shift in when a column closes changes no
count.

Rule
----

The specification (*Arbiter*) now gives the room check cycle by cycle. A
column closes at the end of the first cycle whose grants leave fewer than S
entries free, the grants of that cycle stand, and no grant follows until a
read brings free(j) to 32. The column is open from the cycle after that read,
and a VOQ with two or more cells waiting is granted within 4 cycles, since
the stages hold 13 of the 16 positions in every cycle at S = 4. The
rotation counter holds 1 in the first cycle in which ``ingN_ready`` is high,
which makes the grant cycle of each credit known at the pins. The interface
description (*Output buffer room*) states the same rule at the ports, with a
worked example of the grant cycle behind a credit.

Check
-----

The testbench keeps a column model of all 64 buffers from the credits and
the buffer SRAM reads, four cycles behind the pins, and fails a grant into a
closed column in every run. The ``hotspot`` hysteresis steps now also hold
the closed buffer to 61 to 63 cells (was 61 to 64) and require the first
grant within 4 cycles of the read that reopens the column.

Before it went into the bench, the model was compared with the arbiter's
own ``free_q`` and ``column_open_q`` in a copy of the testbench that names
them, which the committed bench may not do. Over all twelve runs the two
agreed in every cycle, in 2,888,128 comparisons.

The mutant now fails three runs (Verilator, ``+signoff_mutant=34``)::

    hotspot:             ERROR cycle 4826: group 0: 1 cells granted to buffer 13 in cycle 4822 while its column was closed with 3 entries free
    egress_backpressure: ERROR cycle 365: group 0: 1 cells granted to buffer 0 in cycle 361 while its column was closed with 3 entries free
    mixed:               ERROR cycle 3803: group 0: 2 cells granted to buffer 14 in cycle 3799 while its column was closed with 3 entries free

On the design every run passes, with the same cycle counts as before, in
Verilator and in the project's simulator. From the ``hotspot`` run::

    column hysteresis: buffers closed with 61, 61, 61 and 61 cells held, reopened at 32 free and granted 1, 1, 1 and 2 cycles later
    column model: 5441 grants checked against open columns, 124 closes and 124 reopens

Results
-------

.. table:: Mutant runs (``--only lock,design,bench,coverage,mutants``)

   ============== ======== ====================== ======================== ==========================
   Configuration  Bench    All mutants (bar 26)   Control logic (bar 14)   Survivors
   ============== ======== ====================== ======================== ==========================
   ``xbar_core``  before   29 of 30               19 of 20                 34, 93
   ``xbar_core``  after    30 of 30               19 of 20                 93
   ``xbar_group`` before   29 of 30               19 of 20                 6, 103
   ``xbar_group`` after    29 of 30               19 of 20                 6, 103
   ============== ======== ====================== ======================== ==========================

The draws did not change. In the top's run the sign-off check names
``egress_backpressure`` as the run that catches mutant 34. The survivors
that remain are the ones argued to change no port in the testbench notes
(*Mutants that no run catches*). Coverage and the bench passed in all four
runs, and ``make bench-xbar_core`` and ``make bench-xbar_group`` pass all
twelve runs. The partition's run before the change was made on an export
of 0b94d3b, where sign-off's ``lock`` item had no lock to read
and reported itself not applicable.

What is not covered
-------------------

- A close by one net grant from exactly 4 free entries, the case that
  mutant 34 changes, occurs over the twelve runs at 62 of the 64 pairs of
  group and column circuit. It never occurs at circuit 14 of group 0 or
  circuit 15 of group 2, so the same mutant in those two circuits could
  survive. The hysteresis steps do not aim the close at a chosen circuit,
  since that would take a close and a reopen, about 60 cycles, per circuit.
- No run aims at mutant 34's case, so which runs catch it depends on the
  traffic. Over seeds 1 to 4, ``mixed`` failed on it every time,
  ``egress_backpressure`` three times and ``hotspot`` twice.
- The two tightened hysteresis limits were seen to fail only on copies of
  the testbench with the limit lowered, in the project's simulator. No
  design fault that breaks them alone was tried::

      REOPEN_GRANT_LIMIT = 1: ERROR cycle 5632: group 3: buffer 5 reopened in cycle 5604, but its first grant came 2 cycles later, not within 1
      COLUMN_STAGES = 0:      ERROR cycle 5475: group 0: buffer 6 closed with 61 cells held and 8 cells waiting, expected 61 to 60 and 8

  With the 64x64 SRAM model unable to find its buffer, the run fails as
  it must: ``ERROR cycle 9: column model cannot run: no single SRAM model
  found for every group and buffer``.
- The netlist runs (``--only gatesim``) were not repeated with the new
  checks.
