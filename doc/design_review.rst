=========================
Kassel-XBAR design review
=========================

The plan was reviewed twice before design work began, against the
requirements alone. Each row is a fault shown with a concrete case, and the
specification carries each fix. R1 to R9 come from the first review, and R10
to R12 from the second, which covered the plan after those fixes. R13 and
R14 were found later by a layout run and by the reference model, and R15 to
R21 by the first whole sign-off runs of both levels and the project's own
checks. R22 to R28 come from a reading of release 1.0 and its mutant
survivors, R29 to R34 from the review of the PORT_ENABLE change of
release 1.1, and R35 to R38 from release 1.1's mutant survivors, its hold
cells and the power work that follows release 1.2. R39 to R41 come from the
review of the SRAM clock gating of release 1.3, R42 from the review of its
cell counter gates, and R43 and R44 from its mutant survivors. S alone is
``ARB_SLOTS``. The plan for the 1.1 GHz grade of release 1.4 had a review of
its own, whose findings S1 to S5 are in the second table, and the plan for the
spare cells and the metal-only ECO of release 1.5 another, whose findings E1
to E9 are in the third. B1 to B8 in the fourth come from the review of the
plan for release 1.6, which takes STATUS into the sources and restores the
clock and hold margins of the base.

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
       divider and its 80 to 93 ps clock to output. AXI            three delay cells (103 ps with the mux stage and after routing, both
       registers placed at 545 ps in ``func`` then arrive          at SS, against 130 ps for the          modes
       at 452 to 486 ps, under the 495 ps floor.                   divider's path). The tree builder taps
                                                                   them 16 ps later than the divider, so
                                                                   the AXI registers land inside the
                                                                   window in both modes.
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
   R15 Found by the top's first whole run (layout of      serious  Each ingress pin lands in a plain port top run record ``top_closure``,
       ebea950): the ingress pins fed a clock-gate enable          register, and the check and the VOQ    bench runs ``latency`` and
       and a 16-way select of the VOQ counts before their          write follow one cycle later from it.  ``permutation``
       first register, so the top missed setup by 22.7 ps          A register stage behind the old check
       at SS and hold by 3.7 ps at FF.                             would have made the credit loop 9
                                                                   cycles, more than 8 credits cover.
   R16 Same run: 1,200 ingress ports met the partition    serious  Strips of rows 2.7 um wide along the   sign-off ``electrical``
       pins unbuffered, since the partitions stood 2.16            west and east die edges hold a port    (port_buffers) of the top,
       um from the die edge.                                       buffer on every ingress port.          placement stage stop
   R17 Clock report on 1e9e995 and ebea950: partition     serious  Trunk and branch chains computed from  ``make clock-report``, run
       flops at 447 to 518 ps against the spine's 534 to           measured latencies, partition pins,    record ``clock_balance``
       555 ps gave 108.3 ps of block skew and 56.1 ps              group means and spine leaves balanced,
       between interface pairs (budget 20).                        partition latency taken without a
                                                                   driving cell on ``clk``.
   R18 The flat run took its port reference from every    minor    Both groups are centred on one target, ``make flat-timing``, run record
       register, 31 ps earlier than the top's own run,             and the flat run writes both means.    ``clock_balance``
       which sees the spine's alone: flat hold -13.9 ps
       at FF on 339 ingress endpoints.
   R19 Both modes held ``scan_en`` by case analysis, so   serious  Shift times ``scan_en`` as an input,   sign-off ``electrical`` of the
       repair never saw its tree: 374 ps of slew on 20             and placement builds its tree by       partition, run record
       pins against 320 ps.                                        location before repair.                ``partition_closure``
   R20 Top VDD drop 2.207% against its 2.0% share: the M5 serious  M5 and M6 pairs in equal shares of at  sign-off ``ir`` of the top, run
       pairs were counted from the core corner, so the             most 10.8 um over each stretch of      record ``top_closure``
       spine's west 10.5 um of rails were fed from one             rows.
       side.
   R21 The VOQ column stood outside the rows, so the      minor    A strip of rows between the outer edge ``make outline-check``, sign-off
       partition counted 53.0% over the rows against               and the VOQ column holds the ingress   ``goals`` (die area)
       48.0% over the core and the 47% target.                     port registers.
   R22 Release 1.0 aimed the top's tree 20 ps past 545 ps minor    No allowance. The ECO stage measures   clock report on sign-off's SPEF,
       for a routing gain that its layouts did not show.           the routed mean and centres it through run record ``clock_centring``
       Flops landed at 521 to 587 ps, the latest sink 7.7          the shared trunk. The views give the
       ps inside the 595 ps cap and the block 28 ps past           partition's latency at a 20 ps ramp,
       its aim.                                                    and spine leaves meet their own
                                                                   partitions.
   R23 The flat run timed the top on the layout flow's    minor    Flat timing and the clock report read  ``make own-checks``, run record
       extraction, while the hand-off gives integration            sign-off's SPEF of each corner at both ``clock_centring``
       sign-off's SPEF of both levels, so the figures              levels, and fail without it.
       handed over were not the ones timed.
   R24 The VOQ overflow check is reached only by a cell   serious  The interface states the outcome: the  bench run ``port_enable``, run
       sent without a credit, and no run sent one. With            cell is dropped, not counted and not   record ``mutant_survivors``
       the check lost, a ninth cell overwrites the oldest          credited. One run sends such a cell on
       and a wrong word leaves (partition mutants 93 and           every port.
       99 survived).
   R25 An inverted SRAM clock pin changes no port,        serious  Both SRAM models count the rising      SRAM clock check in every run
       because the write lands half a cycle early with             edges of each clock pin and fail an
       the same data, so no run saw it (partition mutant           edge while ``clk`` is low.
       5). In silicon the write path would break.
   R26 An output buffer SRAM read without a pick changes  serious  The 64x64 model counts reads by group  buffer read check in every run,
       no port, since its word is never used.                      and buffer, and the bench holds them   after every drain
                                                                   to the words delivered.
   R27 The column hysteresis of R10 was never exercised.  minor    The ``hotspot`` run fills one buffer   bench run ``hotspot``
       With the hold-open term lost in column 6 or 7, a            per group until its column closes and
       buffer holding over 32 cells closes after a read            steps the reads across the reopen
       and a lone cell waits (partition mutants 28 and             threshold.
       34).
   R28 A column that stays open one cycle past the S      minor    The cycle in which a column closes and column model in every run, top
       threshold takes up to 3 more cells and cannot               reopens is specified (interface,       mutant 34 caught by
       overflow, so only the timing of credits moves (top          Output buffer room), and the bench     egress_backpressure, hotspot and
       mutant 34 survived release 1.1).                            keeps a column model of every buffer   mixed
                                                                   from the credits and buffer reads.
   R29 With only the register file's reset value changed, serious  The copy resets to 0 too, so all 32    bench run ``axi_reset``
       an AXI reset alone in mid-traffic forces the                registers change.
       spine's clk-domain copy of PORT_ENABLE to 0xFFFF,
       so every port runs until the reset ends.
   R30 Firmware written for 1.0 never writes PORT_ENABLE. serious  The integration notes give the write   bench run
       The links use up their credits and traffic stops            and when it acts.                      ``port_enable`` (paused start,
       for good.                                                                                          counters)
   R31 ``axi_rst_n`` falls after the handshake of a       minor    Outcome stated in the interface        bench run ``axi_reset``,
       PORT_ENABLE write. The write can act inside the             (requests that meet).                  three cut-off points
       block while the master sees no response, so ports
       may run for up to 8 cycles before the reset pauses
       them.
   R32 The first read of PORT_ENABLE after power-up comes minor    None needed: the AXI output gate opens power-up read in every
       before the AXI registers have seen many clock               only after the synchronous reset has   run, ``axi_reset``
       edges and must still return 0.                              acted.
   R33 A cell arrives at a port in the cycle in which its minor    Grant cycle free, order kept           ``port_enable``,
       PORT_ENABLE bit is set.                                     (interface).                           arrivals 0 to 3 cycles after the
                                                                                                          write
   R34 The partition's own copy of its port enables       minor    None: no cell can reach the arbiter in ``core_reset`` (port 14
       resets to 0xF on a core reset, so a port looks              that cycle, as a VOQ write takes two.  paused across the reset)
       enabled for one cycle after the reset.
   R35 The bench asks both clock pins of every SRAM to    serious  The SRAM clocking is specified: one    SRAM clock check in every run,
       rise in every cycle. Power work that gates them by          rise while clk is high in each cycle   fault entries
       their enables, worth about 260 mW of the core's             that accesses that side, at most one   sram_clock_low_phase and
       580 mW, would fail a bench that is locked from              otherwise, none while clk is low. The  sram_clock_dropped, the gated
       release 1.2 on.                                             models publish their enables, which    design of release 1.3 passing
                                                                   the bench samples at clk.
   R36 Release 1.1's top holds 1,891 hold cells (3.52%),  minor    None in the flow. With no endpoint     make hold-paths-xbar_core, run
       1,034 of them in front of egress data outputs that          under its 5 ps margin the route        record hold_cells_top
       met hold by 9.9 ps at FF on global routes.                  stage's hold repair pads narrow
                                                                   endpoints, and the flow keeps the
                                                                   margin. The rebuilt top has 596.
   R37 Partition mutants 6 and 103 hold read_valid_q of   minor    None in the design. A miter of the     make formal (slice_read_valid,
       an output buffer slice at 1, so its read-data               slice and its mutant, with the spine's spine_read_window), in CI
       register loads in every cycle. No run sees it, and          read window proved on its own, shows
       the argument that no port changes had no proof.             that no port changes in func.
   R38 Top mutant 93 holds request_valid_q at 1 in        minor    None in the design. A miter of the     make formal
       voq_read[8] of one ingress port. No run sees it,            ingress unit shows every output equal, (ingress_request_valid,
       and the argument that no port changes had no                given that the arbiter grants nothing  arbiter_idle_grant,
       proof.                                                      when idle and a core reset lasts two   reset_chain), in CI
                                                                   edges, both proved.
   R39 With every SRAM clock pin behind its own gate, the minor    The lead cell stays in front of every  tree-stage hold at the SRAM
       macro and the registers that launch into it no              gate. Moving late gates up the tree by inputs and final hold_cells.rpt
       longer share a leaf buffer (common path credit 3.6          one buffer ended at 6.78%, a trim cell of the partition, run record
       ps instead of 8.6), and the lead cell gives only            at the moved tap made the pins later,  power_recovery
       27 ps at FF. On the first gated layout, hold cells          and a stronger gate gave 6.24%. On the
       whose fanout reaches only SRAM inputs rose from             release layout every SRAM input meets
       271 to 761, and the partition's share from 5.63%            hold at FF by 10.1 ps or more before
       to 6.57%.                                                   repair (5.2 in 1.2), and the share is
                                                                   6.09%, most of the rise on flop-to-
                                                                   flop paths.
   R40 The tree builder puts a buffer behind each gate,   minor    The top is built again on the new      clock report (block mean,
       so the gated branch is about 30 ps deeper than the          partition views. Its trunk is measured pairs), flat timing at SS and FF
       tap buffer and the partition's mean flop latency            from the partition's latency, so it
       rises by about 25 ps. Dropped into the release 1.2          shrinks by that much.
       top, the block mean lands near 568 ps and the
       rd_en pairs about 35 ps apart.
   R41 Both sides of each partition-to-spine pair carry   minor    Release 1.4 puts 33 ps at SS and 17 ps flat timing on sign-off's
       about 25 ps more unshared clock path, so the OCV            at FF into the hold minimums of both   extraction of both levels, hold
       term of the interface hold budget is 32.5 ps at SS          modes. Release 1.3 kept the old        at FF
       and 16.4 ps at FF, not 30 and 15, and the budgets           budgets and let the flat hold check
       are 2.5 and 1.4 ps optimistic.                              measure the pairs as built.
   R42 The upper 28 bits of each cell counter took high + serious  The carry out of the low bits is the   spine unit bench with every gate
       1 at every edge that their gate passed, so the              upper bits' load enable as well as     open (+gates_open), which fails
       gate was their only load enable. With test_mode at          their gate enable, so a gate held open on the earlier counters
       1 the counters gain 16 a cycle, and a gate enable           changes no count.
       held at 1 by a fault changes what the AXI bus
       reads, while scan, with every gate open, cannot
       see it.
   R43 Mutant 5 of both levels inverts the test enable of minor    None in the design. The SRAM activity  make sram-activity in CI and
       one VOQ clock gate (a write gate in the partition,          check counts edges and accesses per    make signoff, fault
       a read gate at the top), so that gate passes every          pin, in the workload's window and      sram_one_gate_open of the top
       edge. No port changes and the testbench, which              after it, and fails on any pin with
       allows an edge in a cycle without an access,                more edges than accesses.
       passes. The SRAM activity lines average over 16
       VOQ macros and do not see one.
   R44 Top mutant 23 holds one cell counter's gate enable minor    None in the design. The spine's unit   make test-spine in CI, fault
       at 1. Since R42 the count stays right, so no port           bench counts each counter gate's edges counter_gate_open of the top
       changes and only power rises, which no functional           against the cycles that its own model
       test sees.                                                  expects (core reset or carry).
   === ================================================== ======== ====================================== ================================

Each finding has a fix, except R14, which asks for none, and R36, which
the flow leaves as it is. R41 was fixed in release 1.4. The release 1.3 mutant runs draw the survivors of R37 again
(partition mutant 103) and of R38 under a new number (top mutant 94, the
same change), and the proofs of those rows settle them. The figures in R5 and R6 rest on the typical-only
SRAM view and are estimates until the clock-tree run measures them.

Speed grade
===========

The plan for a 909 ps core period, with the port budgets kept in absolute
terms and the power envelope of release 1.3, was reviewed against the
requirements, the locked limits and the release 1.3 design before any
change was built. The layout at 909 ps needed no change of the
microarchitecture (no stage, retimed loop or moved macro), so no later review
was held.

.. table:: Findings on the speed-grade plan

   === ================================================== ======== ====================================== ================================
   ID  Failing case                                       Severity Fix                                    Covered by
   === ================================================== ======== ====================================== ================================
   S1  A stage on the ingress input, credit output or VOQ serious  No stage between the ingress pins and  bench run ``permutation`` on RTL
       request path keeps latency within 16 cycles (15 to          the credit output pins. ``ARB_SLOTS``  and both netlists of both
       16) but makes the credit loop 9 cycles on 8                 stays 4. Release 1.4 adds no stage at  levels, model tests of the
       credits, so a single flow gets 8/9 = 0.889 cells            all.                                   credit loop at S = 4
       per cycle while the uniform workload still passes.
   S2  The top's own cells keep about 0.3 mW at 1.1 GHz   serious  No new stage on the spine's wide data  power of the top in every whole
       (11.559 x 1.1 = 12.7 of 13.0 mW). A 64-bit stage            paths, and each timing change of the   run against the ``own_power_mw``
       on the 16 egress read paths costs about 1.7 mW,             top costed by a power run at 909 ps    goal, power runs of the top in
       and valid gating saves nothing at 0.99 cells a              before it is kept.                     the speed-grade record
       cycle.
   S3  Paths captured by ``axi_clk`` lose 182 ps, not 91, minor    AXI ports and the register file are a  make path-classes (class AXI
       because its period falls to 1.818 ns while the AXI          class of their own in the path record, ports and register file),
       budgets stay at 1.0 ns.                                     timed first.                           sign-off timing of ``axi*``
   S4  Sign-off holds the port registers within 5% of the minor    The specification states the 45 ps bar sign-off ``port_skew``, make
       period of their mean, 45 ps at 909 ps. A register           at every corner.                       clock-report at SS and FF
       at 592 ps with the mean at 545 ps is inside the
       495 to 595 ps window and fails.
   S5  Rescaled to 909 ps, the spine split of 320, 410    minor    The split is derived from measured     make path-classes (split of each
       and 180 ps adds up to 910 ps and leaves out the 30          delays that add up to 879 ps, the      copy), flat timing on sign-off's
       ps uncertainty, and the partition's configuration           configuration and constraints change   extraction at SS and FF in both
       keeps 650 ps budgets that a tighter SDC would               together, and the hold minimums take   modes
       fail.                                                       the OCV of the deeper tree (R41).
   === ================================================== ======== ====================================== ================================

Spare cells and metal-only ECO
==============================

The plan for release 1.5, a new base of the 1.1 GHz grade with spare cell
clusters at both levels and a STATUS register added on that base's routed
top by metal and via changes alone, was reviewed against the requirements
and the rest of the plan before any of it was built. E6 to E9 come from the review of the ECO's own
netlist change and its trials on the spare base. The ECO's checks named below left the main line
when release 1.6 took STATUS into the sources, and they run on the release commit, e742de4.

.. table:: Findings on the spare-cell and metal-only ECO plan

   === ================================================== ======== ====================================== ================================
   ID  Failing case                                       Severity Fix                                    Covered by
   === ================================================== ======== ====================================== ================================
   E1  The change has no power room. A top brought back   serious  The base aims at 12.98 mW or less for  power run of the trial change on
       to 13.000 mW, plus two flops clocked at 550 MHz,            the top's own cells, and a trial of    the placed base, ``own_power_mw``
       the gate's output and about 20 new gates, comes             the change on the base sizes the       goal of the ECO's configuration
       to about 13.002 mW, and the frozen base layers              reserve.
       rule out every remedy (Vt swaps, sizing, tree
       buffers).
   E2  Rerouting a touched net changes frozen layers. An  serious  Existing wires of touched nets are     sign-off ``frozen`` with
       incremental router reroutes a changed net whole,            kept, taps and cuts lie on M5 or       ``layers`` on the ECO, the
       so an AXI address bit with M6 or M7 wires loses             below, and only new branches are       per-layer GDS comparison that
       or moves them and the ``layers`` comparison fails.          routed. A script lists each candidate  names the masks
                                                                   net's layers on the base.
   E3  Equivalence pairs registers by name. STATUS is a   serious  The change is tried on the base before sign-off ``equiv`` and ``rtl`` on
       register of the register file in the patched RTL            the base is frozen, and the trial      the trial and on the ECO, the
       but a spare flop named by the layout script in the          settles the pairing of the used flop   CI equivalence job on the placed
       ECO netlist, and the unused spare flops have no             and the declaration of the unused      partition
       RTL register at all.                                        ones.
   E4  The flop that becomes STATUS sits on AXI port      serious  Spare gates and flops are built to the clock report of the base with the
       paths, so sign-off holds it to the port-register            aim of their clock's registers, those  spare flops, sign-off ``clocks``
       window and the bar around the mean. A spare flop            on ``axi_clk`` to the AXI port         and ``port_skew`` on the ECO
       left anywhere up to the 714 ps AXI cap fails, and           registers' aim, and the clock report
       the frozen tree cannot move it.                             lists them.
   E5  The recovery was understated. A cluster costs its  minor    16 clusters at the top (30 um bar),    power runs of the base for each
       gate's clock pin and its share of the tree, about           the bench clock at 908 ps, and the     change, with the bench period
       1.8 uW, and at 908 ps the release 1.4 top draws             recovery aimed at the top's largest    named in the record
       about 13.028 mW, so the top must recover about              groups.
       0.07 mW.
   E6  The gate map names its taps by synthesis cells,    minor    Each tap and the write decode cut      ``scripts/eco_map.py`` in the
       and a new synthesis of the top renames them. All            carry their function, which is proved  ECO stage, its tests of a wrong
       eight internal taps and the cut of the release              on the base's netlist over every input function, a wrong cut and the
       1.4 netlist named other nets on the 1.5 base, so            before the edit. ``--find`` names the  finder
       a map applied by name would have tapped the wrong           nets that have a failing tap's
       functions.                                                  function.
   E7  The top's power sizing takes every path down to    serious  The cells in the fan-in of the         sign-off ``slack`` on the ECO's
       its 25 ps margin, the register file's too. The              ``axi_clk`` registers and of the AXI   configuration
       change puts an AO22 in front of ``rdata_q[0]``,             output ports keep their sizes and
       and on the first sized base it missed setup by              flavours.
       24.9 ps from ``axi_araddr[5]``.
   E8  A tie-high cell with no load is not in the base's  minor    The spare buffers' inputs sit on the   ``cells_added`` goal of 0 on the
       netlist, so a change that re-ties a pin high adds           tie-high net, so both tie cells have   ECO's configuration
       it. The trial counted 2 cells added.                        loads in the base.
   E9  Two AO22s whose B1 and B2 both take new branches   minor    The scratch routing may use M1 for pin router check of the spliced
       kept an end-of-line spacing fault on M2 when the            access, which the change's masks       layout in the ECO stage, masks
       branches were routed on M2 to M5 only, because              include anyway.                        by ``make eco-masks-xbar_core``
       both met their pins on one track.
   === ================================================== ======== ====================================== ================================

STATUS in the sources and the base margins
==========================================

The plan for release 1.6 takes the STATUS change into the sources, keeps the
spare clusters at their full count and brings back the clock and hold margins
that the 1.5 base gave away. It was read against the requirements and the
rest of the plan, hunting faults against the budgets, at limits and at mode
changes. Each fix is in the plan's section on release 1.6 and in the flow.

.. table:: Findings on the release 1.6 plan

   === ================================================== ======== ====================================== ================================
   ID  Finding                                            Severity Fix                                    Covered by
   === ================================================== ======== ====================================== ================================
   B1  The tolerances do not add up to the 20 ps pair     serious  Each spine register aims at the        clock report: interface pairs
       bar. With the block centred to 5 ps, a partition's          measured arrival of its partner (the   per instance at SS and FF; flat
       mean may sit at 550 ps and its ``rd_en`` register           partition's clock pin, its flop mean   hold at FF in both modes
       10 ps later, while the spine partner, held only             and that register's offset, at SS
       near 545 ps, sits at 535 ps: 25 ps apart, against           and FF), and the pairs are judged
       partition hold budgets that carry 20 ps.                    per instance.
   B2  A spare gate hung below a leaf buffer clocks its   serious  The spare gates are off the clock      partition clock arrivals and
       two flops a gate delay late. On one of the latest           while the tree is built, then each     skew in the clock report with
       leaves that adds to the partition's skew, which             takes the input of a leaf buffer near  the spare flops; partition mean
       passes 76 ps above about 2.5 ps and 80 ps above             it, chosen so that its flops land      flop latency against release
       about 6.5 ps.                                               near the flop mean.                    1.4's
   B3  The margins were said to come back to release      minor    The plan states its aims as such,      release 1.6 run figures against
       1.4's, but the aims are looser (block skew 95               and the block skew aim is 90 ps.       the aim table
       against 79.5 ps, hold +5 against +8.6 ps, flat
       setup +20 against +37.6 ps), and the 1.5 base
       already met two of them.
   B4  Hold repaired to exactly +5 ps in each level can   minor    Both levels repair hold to +6 ps, in   flat hold at FF on the hand-off
       leave the flat run under +5 ps, since it repairs            the tree, ECO and Vt stages.           SPEF in both modes
       nothing itself. In release 1.5 flat hold was
       0.1 ps under the top's.
   B5  The 12.98 mW aim leaves 0.018 mW for STATUS and    minor    The room is measured (12.917 mW with   power-only runs of the top at
       a larger hold repair, against 0.041 mW that the             STATUS on its workload), the +6 ps     908 ps with hold margins of 1 and
       top's hold cells drew at a 1 ps margin.                     repair is costed by a power-only run   6 ps; ``own_power_mw`` goal in
                                                                   before it is kept, and the 1.5 power   the whole run
                                                                   levers stay in the flow.
   B6  The spine interface split of the release 1.4       minor    None in the design. Release 1.5        flat timing at SS in both modes;
       section adds up to 879 ps, but at 908 ps it must            already split 878 ps, and the split    the budgets page per context
       add up to 878 ps.                                           stays.
   B7  A spare flop stitched last in a chain drives a     minor    No chain ends on a spare flop, and     floorplan and scan check in CI,
       ``scan_out`` port from a flop that never clocks in          the floorplan and scan check holds     with its test on a chain that
       ``func``, so an output depends on a spare flop.             it.                                    ends on one; four-state run of
                                                                                                          the netlists
   B8  The spare share was understated: 448 cells are     minor    Figures corrected. Both levels stay    placed cell counts in the
       about 2% of the partition's placed cells and 256            far inside the cell ceilings.          release run
       about 1% of the top's, not under 1%.
   === ================================================== ======== ====================================== ================================

Area recovery and a smaller outline
===================================

The plan for release 1.7 recovers the partition's standard-cell area where
it was spent without need, derives a smaller outline from what is left and
shrinks the die with it, keeping every target and margin of release 1.6. It
was read twice against the requirements and the rest of the plan, the second
time after the first five findings were fixed, hunting faults against the
budgets and at the limits. Each fix is in the plan's section on release 1.7
and in the flow.

.. table:: Findings on the release 1.7 plan

   === ================================================== ======== ====================================== ================================
   ID  Finding                                            Severity Fix                                    Covered by
   === ================================================== ======== ====================================== ================================
   A1  The example outline sat at the top of the          serious  The outline is read on a routed trial  outline check on the routed
       utilization window. Its core of 16,190 um2 held             with the tree and hold cells in, at    trial (48.25%, listed in
       the planned cells at 48.97%, about 4 um2 under the          48% at most, and a shortfall keeps     ``tb/pending``) and on the
       49% of the outline check, while the tree and hold           the outline the trial allows or lists  release run; the
       cells, which go in later, had added 67 um2 between          the miss.                              ``die_area_um2`` goals
       two bases.
   A2  The tree lever kept latency, boundary registers    serious  The SRAM lead measured in release 1.6  SRAM clock pins against the flop
       and skew but not the SRAM clock pins' lead. About           is kept at SS and FF, and the SRAM     mean at SS and FF in the tree
       1,500 SRAM inputs need about 55 ps of hold at FF,           inputs' hold at FF is read on the      and final reports; sign-off hold
       which only that lead and the flops' clock to                tree before a change is kept.          at FF on SRAM inputs
       output meet, so a later SRAM tap moves all of them
       toward a violation.
   A3  Buffers were to be taken back on setup slack       serious  A cell goes only where the limits,     sign-off ``electrical`` and
       alone. In ``func`` the scan enable is constant, so          setup in both modes and hold at SS     ``slack`` at SS and FF in both
       each of its buffers seems to keep margin, but one           and FF in both modes still pass, and   modes on the release run; the
       driver for over 2,000 flops fails slew and load in          the scan enable is judged on its       take-back trial in the run
       ``shift``.                                                  limits.                                record
   A4  The VOQ column has no row to spare. A 139.32 um    minor    The floor and the height limit are     outline check and sign-off
       core of 516 rows holds four VOQ slots of 129 rows           stated, and the VOQs are placed in     ``placement`` on the release run
       and leaves 1.08 um between VOQs, so 141.48 um is            129-row slots on the row grid inside
       the lowest height and about 16,680 um2 the floor.           their keep-out.
   A5  The levers were listed in an order that the flow   minor    Levers are built in flow order:        the lever rows of the run record
       cannot follow. Chain order and hold repair depend           synthesis, tree, sizing, then chain    *Area recovery*; the release run
       on the leaves and arrivals that the tree lever              order and hold repair on the routed
       changes, and a new synthesis replaces the netlist.          tree.
   A6  A 2.70 um channel under a shorter partition puts   serious  The channel follows the 2.16 um rule   outline check with the origin
       the north pair off the M4 grid. The two partitions          (3.24 um at 141.48 um), which the      rule, seen failing on a 2.70 um
       of a column are one abstract placed twice without           floorplan check holds.                 channel in its test; sign-off
       a flip in y, and 141.48 + 2.70 = 144.18 um is a                                                    ``drc`` and ``placement`` on the
       quarter track off.                                                                                 top
   A7  The take-back was to be judged before the tree     minor    The take-back runs on the built tree   the take-back trial's row; sign-off
       that it runs on, and for hold at FF only. A path            with propagated clocks, at SS and FF   timing at SS and FF in both modes
       kept at +20 ps fails once its capture flop lands            in both modes, before hold repair.
       20 ps earlier inside the skew aim.
   A8  The hold share rises as the cell area falls:       minor    The hold share is a gate on the        hold share on the routed trial
       283 um2 is 9.7% of 2,900 um2.                               routed trial, and the repair aims at   (2.0%), shares check on the
                                                                   about 250 um2.                         release run
   === ================================================== ======== ====================================== ================================
