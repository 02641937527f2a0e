Proofs of the mutant survivors
==============================

The mutant runs of both levels leave three survivors that the testbench notes argued to change no
port: partition mutants 6 and 103, and top mutant 93. The sign-off's own equivalence proof, with the
SRAM instances cut out, could not decide them. We reran the mutants at both levels on 0b94d3b and
then built the proofs in ``formal/`` to settle the argument. The design, the testbench and the draw
are unchanged.

Mutant runs
-----------

``make mutants-xbar_group THREADS=4`` and ``make mutants-xbar_core THREADS=4`` gave::

    PASS  mutants      2 of 2 items passed, 280 s
            note: survivor 6 (all): rtl/xbar_clock_gate.sv:9: gen_slice[3].u_slice.read_valid_q stuck at 1 at pin ENA of gen_slice[3].u_slice.u_read_gate.u_gate
            note: survivor 103 (control): rtl/xbar_buffer_slice.sv:70: gen_slice[5].u_slice.read_valid_q stuck at 1

    PASS  mutants      2 of 2 items passed, 557 s
            note: survivor 34 (all): rtl/xbar_arbiter.sv:283: u_group0.u_arbiter.gen_column[8].open_change[2] stuck at 1 in 'read_relative[c] ? open_change[n] : open_change[n+1]', in the logic of u_group0.u_arbiter.gen_column[8].open_candidate
            note: survivor 93 (control): rtl/xbar_ingress.sv:75: u_group2.u_ingress2.request_valid_q stuck at 1 in 'request_valid_q && request_dest_q == 4'(d)', in the logic of u_group2.u_ingress2.voq_read

Both levels catch 29 of 30 drawn mutants and 19 of 20 in control logic, as in release 1.1, with
100% line and branch coverage.

.. table:: Survivors and what settles them

   ============ ================================================ ==============================================
   Draw, mutant Mutation                                         Settled by
   ============ ================================================ ==============================================
   group 6      ``read_valid_q`` held at 1 at the read clock     ``slice_read_valid.sby`` task ``slice3`` and
                gate's enable, slice 3                           ``spine_read_window.sby``: no port changes
   group 103    ``read_valid_q`` held at 1, slice 5              ``slice_read_valid.sby`` task ``slice5`` and
                                                                 ``spine_read_window.sby``: no port changes
   top 93       ``request_valid_q`` held at 1 inside             ``ingress_request_valid.sby``, with
                ``voq_read[8]`` of ``u_group2.u_ingress2``       ``arbiter_idle_grant.sby`` and
                                                                 ``reset_chain.sby``: no port changes
   top 34       ``open_change[2]`` of column 8 held at 1         not settled, a real change in credit timing
                                                                 (design review R28)
   ============ ================================================ ==============================================

Proofs
------

Each mutant is compared with the original in a miter, with k-induction. The read-data register
mutants are equal to the original at every register and SRAM pin of the slice, and in ``rd_data_q``
within three edges after a read enable, and the spine takes ``rd_data`` only then. The VOQ read
mutant is equal to the original at every output and register of the ingress port, given that the
arbiter's ``grant_dest`` is 0 without a grant, that its grants stop in the cycle after a reset edge,
and that a core reset covers at least two edges. Those three guarantees are proved on the arbiter
and the reset chain alone. ``make formal -j 2`` gave, in 20 s::

    [../build/formal/reset_chain_proof] summary: successful proof by k-induction.
    [../build/formal/reset_chain_proof] DONE (PASS, rc=0)
    [../build/formal/ingress_request_valid_proof] summary: successful proof by k-induction.
    [../build/formal/ingress_request_valid_proof] DONE (PASS, rc=0)
    [../build/formal/arbiter_idle_grant_proof] summary: successful proof by k-induction.
    [../build/formal/arbiter_idle_grant_proof] DONE (PASS, rc=0)
    [../build/formal/slice_read_valid_slice3] summary: successful proof by k-induction.
    [../build/formal/slice_read_valid_slice3] DONE (PASS, rc=0)
    [../build/formal/slice_read_valid_slice5] summary: successful proof by k-induction.
    [../build/formal/slice_read_valid_slice5] DONE (PASS, rc=0)
    [../build/formal/spine_read_window_proof] summary: successful proof by k-induction.
    [../build/formal/spine_read_window_proof] DONE (PASS, rc=0)
    FORMAL PASS: reset_chain.proof arbiter_idle_grant.proof ingress_request_valid.proof slice_read_valid.slice3 slice_read_valid.slice5 spine_read_window.proof

Bad inputs
----------

Each proof was run once on a copy with a change that really alters an output, made by the same
script (``make formal-demo``), and each failed:

.. table:: Proofs on a bad input

   ============================== ================================================= ====================================
   Proof                          Change                                            Result
   ============================== ================================================= ====================================
   ``reset_chain.sby``            synchronizer's first stage cleared to 1           fails at step 11, ``u_two_edges``
   ``arbiter_idle_grant.sby``     slot destination not masked by its row            fails at step 0, ``u_idle_dest``
   ``ingress_request_valid.sby``  ``request_valid_q`` held at 1 in ``voq_read[0]``  fails at step 3, ``u_same_pins``
                                                                                    and ``u_same_state``
   ``slice_read_valid.sby``       read-data gate enabled by ``rd_en_q``             fails at step 5,
                                                                                    ``u_same_read_data``
   ``spine_read_window.sby``      midline enabled from pick stage 2, not 3          fails at step 5,
                                                                                    ``u_midline_in_window``
   ============================== ================================================= ====================================

::

    [../build/formal/ingress_request_valid_demo] summary:   failed assertion ingress_miter.u_same_pins._witness_.check_assert_primitives_v_22_5 at primitives.v:22.9-22.23 step 3
    [../build/formal/ingress_request_valid_demo] DONE (FAIL, rc=2)
    [../build/formal/slice_read_valid_demo] summary:   failed assertion slice_miter.u_same_read_data._witness_.check_assert_primitives_v_22_5 at primitives.v:22.9-22.23 step 5
    [../build/formal/slice_read_valid_demo] DONE (FAIL, rc=2)
    [../build/formal/spine_read_window_demo] summary:   failed assertion spine_read_window.gen_egress[15].u_midline_in_window._witness_.check_assert_primitives_v_22_5 at primitives.v:22.9-22.23 step 5
    [../build/formal/spine_read_window_demo] DONE (FAIL, rc=2)

Two more runs show that the conditions in the argument are needed. Without the assumed reset length
the ingress miter fails at step 5 (``u_same_state``), because a one-edge reset during a grant to
VOQ 8 leaves ``request_dest_q`` at 8 with ``request_valid_q`` low. Comparing ``rd_data_q`` in every
cycle instead of inside the read window makes the slice miter fail at step 1
(``u_same_read_data``). Both runs used edited copies of the harness outside the repository.

A time-out also fails the target. With ``FORMAL_TIMEOUT=2`` the slice proof gave::

    FORMAL FAIL: slice_read_valid slice3
    make: *** [formal/formal.mk:57: formal-run-slice_read_valid.slice3] Error 1

What failed or was not checked
------------------------------

The first ingress miter compared both copies' whole SRAM arrays. Its base case took 13 minutes and
its induction did not finish in 15, so both copies now share one SRAM model and the miter checks
their SRAM pins instead. The two-spine form of the spine proof (``spine_copies.sby``) closed its
induction in under 7 minutes, but its base case did not finish in 15 minutes, so the observer form
runs in CI and the two-spine form stays outside it. A later run of the two-spine form with a
45-minute limit passed induction in 4.5 minutes and reached step 12 of 14 of the base case, with no
counterexample, before the limit ended it (exit 124), so that form is undecided and counts as failed.

The proofs cover functional mode from a start at a core reset. Scan mode and the cycles before the
first core reset after power-up are outside them, for the reasons given in *Proofs of mutants that
no run catches* (section *Limits*). The sign-off mutant runs still list the three mutants as
survivors, since the sign-off command does not read these proofs.
