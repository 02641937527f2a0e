PORT_ENABLE reset change
========================

Release 1.1 resets PORT_ENABLE to 0, so every port comes up paused and runs
once firmware has set its bit. The change is made as an ECO on the routed
top, and the release sources stay as they are. The RTL, testbench and model
changes are kept here as patches, which ``make eco-sources`` applies to a
copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src/``, together with
a design file that points at that copy. ``make bench-xbar_core_eco`` then
runs the patched bench through the sign-off command with the ECO's own
configuration, ``signoff/xbar_core_eco.toml``.

.. table:: Patches

   ============== ==================================================================
   Patch          Change
   ============== ==================================================================
   ``rtl.patch``  PORT_ENABLE resets to 0 in the register file, and its ``clk``-domain
                  copy in the spine is held at 0 during an AXI reset
   ``tb.patch``   the bench enables the ports it uses, and checks the paused start
   ============== ==================================================================

The reference model has no register file. Its workloads give the enables
that the arbiter sees, as firmware would have written them, so it needs no
patch.

A patch must apply exactly. Any hunk that needs fuzz is rejected and stops
the build, because a patch placed by guesswork on a moved source could test
something else.

Bench changes
-------------

Every run now starts with all ports paused. After power-up the bench reads
PORT_ENABLE in the first ``axi_clk`` cycle of the AXI domain and expects 0,
and it checks from then on that a paused port returns no credit and
delivers no word. Before its traffic starts, each run writes 0x0000FFFF
through the AXI port, as firmware does once the links are up. The
``port_enable`` and ``axi_registers`` runs make that write themselves.

A write that sets bits is timed from the cycle in which ``axi_bvalid``
rises, which is the cycle in which the register changed. Each port set
running that holds cells must return a credit within 13 cycles, which is
the 8 cycles that the write may take to act and 5 for the oldest arbiter
stage's grant to reach the pins at ``ARB_SLOTS`` = 4. Each egress port with
cells waiting for it must deliver within 40 cycles, which adds one turn of
the 16 diagonals to the 16-cycle latency limit, because with full VOQs a
column is reached in the order of the rotation. The run prints the largest
delays it saw, for example ``first credit 3 cycles and first word 27
cycles after the write, at most``.

Outside a core reset, ``ingN_ready`` must stay high on every port, paused
or not. Where a run holds ports paused with traffic, it stops its sources
and then checks that the paused ports have used every credit for which a
cell was queued, so that their VOQs hold all that the link layer could
send.

.. table:: Added checks by run

   ================= ===========================================================================
   Run               Added checks
   ================= ===========================================================================
   ``port_enable``   The even ports send while every port is paused from power-up, until their
                     credits run out. No credit or word may appear, and the counters must show
                     the cells taken and none sent. Ports 1, 7, 11 and 13 then send their first
                     cell in the cycle of the enabling write and 1, 2 and 3 cycles after it. All
                     cells must leave in order within the resume limits. The resume of ports 3
                     and 10 in mid-traffic is timed the same way.
   ``axi_reset``     ``axi_rst_n`` alone in mid-traffic pauses every port within 16 cycles, and
                     the ports fill their VOQs. PORT_ENABLE must read 0 in the first cycle after
                     the reset. The reset then falls during three PORT_ENABLE writes of
                     0x0000FFFF, before the handshake, between the handshake and the edge at
                     which the write executes, and just after that edge. The master drops the
                     write, and PORT_ENABLE must read 0 in the first cycle after each reset. A
                     write in the first cycle after the last reset enables all ports but 0, and
                     the resumes are timed.
   ``core_reset``    PORT_ENABLE reads its value after the reset as well as during it. Port 14,
                     paused before the reset, stays paused for 150 cycles after it with no new
                     write while the other ports run, and fills its VOQs before it is resumed.
   ``joint_reset``   After both resets, in each release order, PORT_ENABLE reads 0 and every
                     port stays paused and fills its VOQs until the bench enables the ports.
   ``axi_registers`` The reset value read is 0, and the value after the final AXI reset is 0.
   ================= ===========================================================================

The AXI master has an ``abandon`` flag, which the bench sets when it pulls
``axi_rst_n`` and clears before the first access after the reset. An
access in flight then ends at its next sample point with no response and no
protocol error.
