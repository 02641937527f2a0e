Mutant survivors of release 1.0
===============================

A clean-checkout run of ``make signoff`` on a420154 left seven survivors in
the partition's draw (``signoff/xbar_group.toml``, mutants drawn inside
``u_group0``) and two in the top's. The design and the draw stayed as they
were, and the testbench got four new checks (testbench of 0882cd4, interface
rule of fe3ad40):

- The 64x64 SRAM model counts its reads by group and buffer, found from its
  instance path. Reads may run ahead of the words delivered from that group
  to that egress port by at most 4 (3 was the most seen) and never fall
  behind, and after every drain both counts must be equal.
- Both SRAM models count the rising edges of ``wclk`` and ``rclk``. Each pin
  must rise exactly once in a cycle and never while ``clk`` is low.
- The ``hotspot`` run fills one buffer per group until its column closes
  (61 to 64 cells at S = 4), then steps the reads across the reopen point.
  Reads up to 31 free entries must not reopen the column, and the read that
  frees the 32nd must. A lone cell must get its credit within S + 2 cycles
  of a reopen.
- The ``port_enable`` run pauses every port, fills every VOQ to 8 cells and
  sends one more cell on every port. The interface now states what the core
  does with it: the cell is dropped, gets no credit, no ``ing_accept`` pulse
  and no count, and the 8 queued cells leave in order. The RTL assertion
  ``a_voq_overflow`` fires on these cells, so the bench turns assertions off
  with ``$assertoff`` for those 6 cycles (no instance named) and on again.
  The assertion takes no part in the check, since mutants are drawn from
  the RTL without assertions.

The draws are the same in every run, so the numbers below are those of the
release 1.0 draws.

.. table:: Former survivors

   ============ ================================================ ===================================================
   Draw, mutant Mutation                                         Now
   ============ ================================================ ===================================================
   group 5      ``wclk`` of ``u_ingress1.u_voq_sram.u_macro``    caught by the SRAM clock check (first in
                inverted                                         ``axi_reset``: "VOQ SRAM clock rose 1 times while
                                                                 clk was low"). It changes no port, since the write
                                                                 only lands half a cycle early with the same data.
   group 28, 34 ``free_change[m] >= ARB_SLOTS`` held at 0 in     caught by ``hotspot``: "lone cell to egress 6 with
                ``open_change`` of columns 6 and 7               24 entries free got no credit within 6 cycles"
   group 93, 99 the VOQ overflow check of ``xbar_ingress``       caught by ``port_enable``: the dropped word is
                                                                 delivered (for example ``09ffffffc3c30000``)
   group 6, 103 ``read_valid_q`` of buffer slices 3 and 5 held   survives, argued equivalent at the ports (below)
                at 1, at the read clock gate and in the slice
   top 34       ``open_change[2]`` of column 8 held at 1         survives, changes only when credits return
   top 93       ``request_valid_q`` held at 1 inside             survives, argued equivalent after reset (below)
                ``voq_read[8]`` of ``u_group2.u_ingress2``
   ============ ================================================ ===================================================

.. table:: Mutant runs on the new testbench (``--only lock,design,bench,coverage,mutants``)

   ================ ============================= ============================= ======================
   Configuration    All mutants (bar 26 of 30)    Control logic (bar 14 of 20)  Coverage
   ================ ============================= ============================= ======================
   ``xbar_group``   29 of 30 (26 before)          19 of 20 (17 before)          100% lines, branches
   ``xbar_core``    29 of 30 (unchanged)          19 of 20 (unchanged)          100% lines, branches
   ================ ============================= ============================= ======================

The bench still passes all twelve runs in Verilator and the simulator, in
2.7 s of Verilator time for all twelve (3.2 s before), and the partition's
netlist runs (``--only gatesim``) pass 24 of 24 with the new checks active.
The top's netlist runs came in the whole sign-off runs of release 1.1.

What is left
------------

The three kinds of survivor are argued in the testbench notes (*Mutants that
no run catches*), by reasoning that no proof backs:

- ``read_valid_q`` held at 1 makes the read-data register load in every
  cycle. The SRAM output holds its last word between reads, and the spine
  takes ``rd_data`` only in the cycle in which both versions hold the same
  word, so no port changes. The new read check counts SRAM reads, which the
  mutant does not change, so it cannot catch it.
- ``request_valid_q`` held at 1 in ``voq_read[d]``: the arbiter drives
  ``grant_dest`` to 0 in every cycle without a grant and ``request_dest_q``
  loads it every cycle, so after the first cycles of a core reset
  ``request_dest_q`` equals d only together with ``request_valid_q``.
- ``open_change[2]`` held at 1 is a real change: at one of the 16 rotation
  positions a column stays open one cycle after free(j) falls below S. At
  S = 4 the buffer takes up to three more cells and cannot overflow, so only
  the timing of credits moves. A bench would need a cycle-exact arbiter
  model to see it, and an RTL assertion would change the frozen design, so
  it stays listed (design review R28).
