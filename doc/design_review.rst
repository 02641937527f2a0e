=========================
Kassel-XBAR design review
=========================

The plan was reviewed twice before design work began, against the
requirements alone. Each row is a fault shown with a concrete case, and the
specification carries each fix. R1 to R9 come from the first review, and R10
to R12 from the second, which covered the plan after those fixes. R13 and
R14 were found later by a layout run and by the reference model. S is
``ARB_SLOTS``.

.. table:: Findings

   === ================================================== ======== ====================================== ================================
   ID  Failing case                                       Severity Fix                                    Covered by
   === ================================================== ======== ====================================== ================================
   R1  Stage windows overlap once the start diagonal      blocker  A younger stage requests a VOQ only if bench run ``latency``, model
       rotates. At S = 3 two diagonals are held by two             its ungranted count exceeds the number tests in tests/test_model.py,
       stages in each cycle, so a lone cell there wins             of older stages that hold its diagonal arbiter replay in tests/arbiter
       twice. The second slot reads an entry that is               in that cycle.
       already gone, a phantom cell is sent and the link
       gets a ninth credit.
   R2  Two picks of ``u_group0`` in a row for egress 0:   blocker  A near group's ``rd_en`` passes one    bench runs ``near_burst`` and
       the second word overwrites the first in the                 extra register, so both pairs enter    ``hotspot``, per-pair order
       read-data register before the egress register               the second level from registers in     check in each run
       takes it in cycle 13, so the first is lost.                 cycle 13. Latency stays 14.
   R3  With the credit sent after the VOQ read, one flow  serious  The credit leaves with the grant, and  bench run ``permutation``, model
       on 8 credits needs an 8-cycle loop at S = 3 and 9           the link layer's two-cycle turnaround  tests at S = 2, 3 and 4
       cycles at S = 4, where it gets 0.89 to 0.94 cells           is specified. The loop is S+4 cycles.
       per cycle.
   R4  A single lone cell hides the worst latency, which  minor    The latency figure is the largest over bench run ``latency``
       spans 12 to 14 cycles at S = 3 and 12 to 15 cycles          lone cells on each diagonal at each    (``FIGURE latency_cycles``, at
       at S = 4, depending on diagonal and phase.                  rotation phase.                        most 16)
   R5  The typical view's 50 ps SRAM hold also applies at serious  SRAM clock pins tapped about 40 ps     run record of the first
       FF, where clock to output is about 40 ps. Up to             before the flops, within the 80 ps     ``xbar_group`` clock-tree run
       1,568 inputs per partition miss hold by 21 to 27            skew, and hold cells included in the   (SRAM hold slack at FF,
       ps, and repair would take 6 to 10% of cell area.            area estimate.                         hold-buffer share)
   R6  A read-data register at 505 ps and its spine       serious  Skew budgeted per interface, with      clock report at the clock-tree
       partner at 595 ps are both legal, and about 1,000           boundary registers within 10 ps of     stage (pair skew per instance),
       bits per partition then miss hold by 15 to 20 ps            their partition's mean and spine       flat timing at SS and FF
       at SS and about 30 ps at FF.                                partners within 10 ps of 545 ps.
                                                                   Partition hold budgets include OCV,
                                                                   hold uncertainty and 20 ps of pair
                                                                   skew.
   R7  In ``shift`` the test clock mux bypasses the       serious  The mux's ``clk`` input comes through  clock report at the clock-tree
       divider and its 80 to 93 ps clock to output. AXI            a delay matched at SS to the divider's stage, both modes
       registers placed at 545 ps in ``func`` then arrive          clock to output.
       at 452 to 486 ps, under the 495 ps floor.
   R8  A cell offered right after ``rst_n`` rises is      serious  ``ingN_ready`` per port, which rises   bench run ``core_reset``
       lost, since the partitions come out of reset some           in the first cycle the port can take a
       cycles later and a credit link has no way to                cell. The link layer sends only while
       refuse a cell. The credit it used stays lost until          it is high.
       the next reset.
   R9  With equal synchronizer depths and both pins       serious  The hold has a separate synchronizer   bench run ``joint_reset``
       rising together, the divider hold and the AXI               and is released at least 4 ``clk``     (together and both orders),
       reset end on one edge, and PORT_ENABLE comes up             cycles before the AXI reset in any     four-state simulation
       unreset.                                                    order.
   R10 With a column reopened as soon as free reaches S,  serious  Column hysteresis: a column closes     bench run ``hotspot`` (served
       a sustained hot spot starves inputs for ever. At            below S free entries and reopens only  count per input in the hot
       S = 3 with all 16 inputs sending to output 3 and            at 32.                                 window), model starvation test
       each buffer read every 4 cycles, inputs 0 and 2                                                    with the hysteresis off
       are never served. A finite hot-spot test drains
       and passes.
   R11 A synchronizer's asynchronous assertion reaches    serious  Two plain flops after each             reset-chain bench in
       synchronous-reset flops that feed a running                 synchronizer, before any synchronous   tests/spine (no synchronous
       domain. ``axi_rst_n`` falling alone while                   reset or the divider hold uses it.     reset asserts between clock
                                                                                                          edges), crossing check of the
                                                                                                          sign-off command
       PORT_ENABLE bits are 0 changes those flops' inputs
       at an arbitrary time, and the core can sample them
       metastable. Simulation and timing analysis miss
       it.
   R12 The AXI outputs are not cleared while both resets  serious  Each AXI ready and valid output is     bench run ``joint_reset``
       keep the AXI clock stopped, so at power-up the              gated low by a flop that ``axi_rst_n`` (outputs low from time 0),
       master can see a random ``axi_rvalid`` on the               clears asynchronously and that sets    four-state simulation
       first ``axi_clk_out`` edge.                                 only after the AXI registers have been
                                                                   reset.
   R13 Found at the first placement of the top:           serious  Both reset bypasses use the kit-cell   run record
       synthesis folded the behavioural reset bypass into          test-mode mux of the clock mux, so the ``top_place_reset_bypass``
       one complex gate with a redundant term, so case             constant propagates. No false path.
       analysis on ``test_mode`` no longer cut ``rst_n``
       from the partitions' ``core_rst_n`` (-179 ps).
   R14 Found by the model: under a sustained hot spot     minor    None. The specification asks only that bench run ``hotspot``, model
       the four VOQs of one column lie on consecutive              no input starves, and every input is   hot-spot figures
       diagonals, so the last local port wins most                 served in every window.
       grants (32 to 402 cells per input in 2,000
       cycles against a fair 125).
   === ================================================== ======== ====================================== ================================

Each finding has a fix, except R14, which asks for none. The figures in R5 and R6 rest on the typical-only
SRAM view and are estimates until the clock-tree run measures them.
