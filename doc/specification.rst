==========================
Kassel-XBAR specification
==========================

Overview
========

Kassel-XBAR is the switch core of our cluster-interconnect switch chip. It
connects 16 ports, and each port is a 64 Gb/s link that carries one 64-bit
cell word per cycle. The core is built in ASAP7 and runs at 1.1 GHz (a
period of 909 ps at most) from release 1.4, and at 1.0 GHz in the base grade
that releases 1.0 to 1.3 signed off. From release 1.5 both levels are timed
at 908 ps, the nearest period whose half is a whole picosecond, because the
testbench's clock has a resolution of 1 ps and every power and throughput
run must see a clock no slower than the grade's. The SerDes and the link layers sit outside
the block.

The architecture follows "OBIG: the Architecture of an Output Buffered
Switch with Input Groups for Large Switches" (Section III). We split the 16
ports into four groups of four. Each group has an arbiter, a 4-to-16
crossbar and an output buffer for each of the 16 outputs, so the groups do
not compete in arbitration. A central spine holds one scheduler per output,
which drains the four groups' buffers for that output in round-robin order.

At full load, with each cell's destination drawn uniformly at random, each
port carries at least 0.95 cells per cycle. A cell that meets no contention
reaches the egress pins at most 16 cycles after it was at the ingress pins.

Each input group is one instance of the hardened partition ``xbar_group``.
The top level, ``xbar_core``, contains the four instances and the spine.
These two level names are used unchanged for design files, sign-off
configurations and make targets.

.. table:: Levels and instances

   ============== ============================================ ===================== ==========================
   Level          Instances                                    Cells (estimate)      SRAMs
   ============== ============================================ ===================== ==========================
   ``xbar_group`` ``u_group0`` (ports 0-3, north-west),        21,000 per instance   4 of 128x64 and 16 of
                  ``u_group1`` (4-7, south-west),                                    64x64 per instance
                  ``u_group2`` (8-11, north-east, mirrored),
                  ``u_group3`` (12-15, south-east, mirrored)
   ``xbar_core``  one                                          15,000 of its own     none
   ============== ============================================ ===================== ==========================

Group g carries ingress ports 4g to 4g+3, and its local port K is global
port 4g+K. The ports, registers and protocols are specified in the
*Kassel-XBAR interface* document.

Cell path
=========

A cell is one 64-bit word with a 4-bit destination. Cycle 0 is the cycle in
which the word sits valid on the ingress pins. The table follows one cell
through an idle core at ``ARB_SLOTS`` = 3, and each row names what loads at
the end of its cycle.

.. table:: Cell path at ARB_SLOTS = 3

   ===== ================ ======================================================================
   Cycle Where            Loads at the end of the cycle
   ===== ================ ======================================================================
   0     ingress          port register (``ingN_valid``, ``ingN_dest``, ``ingN_data``)
   1     ingress          VOQ SRAM written at {dest, tail}, with the tail pointer and VOQ counts
   2-4   arbiter          the slot passes the three stages, then the grant register and the
                          credit output register load at the end of cycle 4
   5     ingress          VOQ SRAM read at {dest, head} (the credit is on the pins now)
   6     crossbar         write register next to the target buffer, through its 4:1 mux, and
                          the ``buf_wr`` register
   7     partition, spine output buffer SRAM written, and the spine registers ``buf_wr``
   8     spine            scheduler picks a group and loads the far group's ``rd_en`` register
                          or the near group's delay register
   9     partition        the partition registers ``rd_en``
   10    partition        output buffer SRAM read
   11    partition        read word registered at the spine edge
   12    spine            first mux level loads the midline register from the far pair (a
                          near group's word lands in its spine-edge register now)
   13    spine            second mux level loads the egress register
   14    pins             ``egrN_valid`` and ``egrN_data`` on the pins
   ===== ================ ======================================================================

The arbiter takes S = ``ARB_SLOTS`` cycles (cycles 2 to S+1), and the later
steps move with it, so a cell that enters the youngest stage leaves in cycle
S+11. A lone cell can also be picked up by an older slot whose window
already holds its diagonal, which brings the grant forward by up to S-1
cycles. The latency without contention therefore ranges from 12 to S+11
cycles, depending on the cell's diagonal and the rotation phase.

.. table:: Latency and credit loop against ARB_SLOTS

   === ========================= ============== ================ ==========================
   S   Stage windows (diagonals) Arbiter cycles Latency (cycles) Credit loop (cycles, max 8)
   === ========================= ============== ================ ==========================
   2   8, 8                      2-3            12-13            6
   3   6, 6, 4                   2-4            12-14            7
   4   4, 4, 4, 4                2-5            12-15            8
   === ========================= ============== ================ ==========================

We return the credit at grant time, not at the VOQ read. The credit output
register loads at the end of cycle S+1, the credit is at the pins in cycle
S+2, and the link layer can send the next cell on it in cycle S+4. One flow
therefore sees a credit loop of S+4 cycles, which 8 credits cover up to S =
4. Returning the credit before the read is safe because the freed entry is
read at the end of cycle S+2, while a cell sent on that credit is written at
the end of cycle S+5 at the earliest.

For each egress port, two groups are near and two are far. Egress ports 0-7
leave on the north edge, so groups 0 and 2 are near and groups 1 and 3 are
far. For ports 8-15 it is the other way round. A far group's word goes
through the midline register in cycle 12, and a near group's word goes
straight to the second mux level. We therefore send a near group's ``rd_en``
through one extra register, so that words from both pairs reach the second
level from registers in cycle 13. Without it, back-to-back picks of one near
group would lose a word, because the second word would overwrite the first
in the read-data register before the egress register took it.

The design follows this table cycle for cycle. A register is taken out of
or added to this path only after the table and the latency figures are
changed.

Units
=====

Ingress
-------

Each partition has four ingress units. A unit contains the port registers,
the VOQ manager, the credit return and the ``ingN_ready`` register. The pins
go straight into port registers that load in every cycle, with no clock gate
and no logic in front of them, so that the top's 400 ps input budget is
spent on wire alone. The overflow check and the VOQ write follow in the next
cycle, from these registers. An earlier version checked for overflow ahead
of a clock-gated input register and left the top's ingress paths 22.7 ps
short at SS. Adding a register stage behind the check instead would have
cost one cycle of latency and made the credit loop one cycle longer than 8
credits cover at S = 4.

The port's 16 VOQs of 8 cells each share one 128x64 two-port SRAM at address
{dest, slot}. Each VOQ has a 3-bit head pointer and a 3-bit tail pointer and
two counts. The stored count covers cells written and not yet read, and it
guards against overflow. The ungranted count covers cells written and not
yet granted, and it drives the requests. A write raises both counts, a grant
lowers the ungranted count and a read lowers the stored count.

A port returns at most one credit per cycle, in the cycle after the grant.
``ingN_ready`` is a register. It is low during reset and goes high in the
first cycle in which the port is able to take a cell. A cell whose VOQ
holds 8 cells in the cycle after the cell was at the pins means the link
layer broke the protocol. The cell is dropped without overwriting an older
one, and an assertion fires.

Arbiter
-------

Each group matches its 4 inputs to the 16 outputs with a wrapped-wavefront
arbiter, pipelined over S stages. In the 4x16 request matrix, row i is local
input i and column j is output j. Diagonal k holds the cells (i, (i+k) mod
16) for i = 0 to 3, and its four cells lie in different rows and columns. A
slot stands for one future cycle in which the crossbar writes. S slots are
in flight, and one finished slot leaves each cycle.

The exact rule, which the reference model follows cycle by cycle, is:

#. The window width is W = ceil(16/S). Stage s (s = 1 is the youngest)
   processes the offsets (s-1)W to min(sW, 16)-1 of its slot.
#. A slot entering stage 1 in cycle c begins at diagonal c mod 16, taken
   from a free-running 4-bit rotation counter that core reset clears. Offset d
   of that slot is diagonal (start + d) mod 16. The counter starts at the same
   clock edge as ``ingN_ready``, so it holds 1 in the first cycle in which
   the group's ``ingN_ready`` is high.
#. A slot visits its diagonals in increasing offset. Cell (i, j) wins if
   it has a request and neither row i nor column j is matched in this slot
   yet.
#. Cell (i, j) requests at stage s in cycle c when ``port_enable`` bit i is
   set, column j is open, free(j) >= S, and ungranted(i, j) is greater than
   the number of older stages (larger s) that cover diagonal (j-i) mod 16
   in cycle c.
#. All stages read the registered counts. The ungranted count falls by
   the number of grants that (i, j) receives in the cycle.
#. After the last stage the grant (valid and destination) goes into the
   port's grant register and its credit output register. The VOQ is then
   read at {dest, head} and the head pointer advances.

Because slots start one diagonal apart, the windows of neighbouring stages
overlap. In cycle c at S = 3 they are placed as follows (diagonals mod 16).

.. table:: Stage windows in cycle c at S = 3

   ============ ==================== ======= =========================
   Stage        Slot entered stage 1 Offsets Diagonals held in cycle c
   ============ ==================== ======= =========================
   1 (youngest) c                    0-5     c to c+5
   2            c-1                  6-11    c+5 to c+10
   3 (oldest)   c-2                  12-15   c+10 to c+13
   ============ ==================== ======= =========================

Diagonals c+5 and c+10 are held by two stages, and in general S-1 diagonals
are held twice in each cycle. The last condition of rule 4 handles this. As
an example, take cycle 0 and the VOQ of input 1 for output 6, which lies on
diagonal 5. Stages 1 and 2 both hold diagonal 5. With one ungranted cell
only stage 2 may request it, and stage 1 requests it only with two or more.
Without this rule the lone cell would be granted twice, the second slot
would read a stale entry and a ninth credit would go upstream. The rule
reads registered counts, so the younger stage can pass over a VOQ that the
older stage then fails to match. That costs a little throughput, and the
model includes it.

The room check is the occupancy loop, which must close in one cycle. For
each column j we keep free(j) and column_open(j) in registers that load at
the end of every cycle:

* free(j) is 64 after reset. It falls by the number of grants to column j
  in the cycle (all stages together) and rises by one when the registered
  ``rd_en[j]`` is high in the cycle, which is the cycle in which the buffer
  SRAM reads.
* column_open(j) is set after reset. At the end of a cycle it is set if the
  new free(j) is at least 32, stays set if it was set and the new free(j) is
  at least S, and clears otherwise.
* Column j can be requested in a cycle only while column_open(j) is set,
  which implies that free(j) is at least S.

A column therefore closes at the end of the first cycle whose grants leave
fewer than S entries free. The grants of that cycle stand, but no stage
grants the column in the next cycle or later, until a read brings free(j)
to 32. The column is open again from the cycle after that read. As an
example at S = 4, take free(j) = 4 with the column open. One grant in cycle
c leaves 3 entries, and the next grant to column j comes only after 29
reads. Two grants in cycle c would leave 2 entries and close the column
just the same. At S = 4 at most three stages reach one column in a cycle,
so a buffer never holds more than 63 cells.

The reopen also bounds the wait of a cell. At S = 4 the stages hold 13 of
the 16 positions in every cycle. A VOQ with two or more ungranted cells for
a reopened column, whose input has no other cell waiting, is therefore
granted within 4 cycles of the reopen, and its credit is on the pins at
most 4 cycles after the grant. The interface description gives the same
rule as seen at the ports.

Up to S stages can grant column j in one cycle from the same registered
count, which is why a stage needs free(j) >= S. That reserves S-1 of the 64
entries and keeps the check local to the column. The hysteresis is there for
hot spots. If a column reopened as soon as free(j) reached S, a sustained
hot spot would reopen it for one entry at a time, at rotation phases that
repeat, and some inputs would never be served. With the column closed until
32 entries are free, it reopens for a burst that spans many rotation phases.

RTL assertions check that no ungranted count underflows, that free(j) stays
within 0 to 64, and that no VOQ overflows.

Crossbar
--------

The words read from the four VOQ SRAMs travel on a 256-bit trunk laid along
the output buffer array. Next to each buffer is a slice with a 4:1 mux, a
64-bit write register, the write pointer and the ``buf_wr`` register. The
mux takes the word of the input that won the buffer, and the write
register's clock is gated by the write.

Output buffers
--------------

Each partition has sixteen 64x64 two-port SRAMs, one per output. Buffer j is
a FIFO of this group's cells for output j. Each read is requested by the
spine on ``rd_en[j]``, and the word read out is held in a register at the
spine edge whose clock is gated by the read. Buffers 0-7 sit in the north
half of the partition and buffers 8-15 in the south half.

Spine
-----

The spine contains sixteen output schedulers, one per egress port. A
scheduler keeps an occupancy mirror for each of the four groups, which
counts up on the registered ``buf_wr`` bit and down on its picks. It picks
round-robin among the groups whose mirror is non-zero, starting after the
group it picked last (from group 0 after a core reset). It picks only while its bit of PORT_ENABLE (registered
in the ``clk`` domain) is set and its egress credit counter is non-zero. The
credit counter starts at 16, falls at each pick and rises at each registered
``egrN_credit`` pulse.

The 4:1 read mux is built in two levels. The far pair is muxed next to the
midline into a midline register, which is then muxed with the near pair's
read data into the egress register. The midline and egress data registers
are clock-gated by their valid bits.

Besides the schedulers, the spine holds the cell counters, the clock
divider, the test-mode muxes, the reset synchronizers and the AXI4-Lite
register file. ING_CELLS[p] counts ``ing_accept`` pulses and EGR_CELLS[p]
counts ``egrN_valid`` pulses. Both are 32 bits wide, wrap, and live in the
``clk`` domain.

Register file
-------------

The register file runs on ``axi_clk``. It holds PORT_ENABLE and STATUS and
reads the cell counters across the ``clk`` to ``axi_clk`` boundary. That
boundary needs no synchronizer because ``axi_clk`` is divided from ``clk`` and each
``axi_clk`` edge is a ``clk`` edge, so both directions are timed as ordinary
paths. At a shared edge an ``axi_clk`` register takes the value that a
``clk`` register held before that edge. The divider's register therefore
takes a blocking assignment, which makes ``axi_clk`` rise in simulation
before the other registers of the edge update, as the balanced trees give in
silicon. The schedulers and partitions use a ``clk``-domain copy of
PORT_ENABLE, which is held at its reset value while the AXI reset is
asserted. The datapath therefore sees the reset value during an AXI reset,
even while the AXI clock is stopped and the register itself has not been
reset yet. The registers and the AXI4-Lite behaviour are listed in the
*Kassel-XBAR interface* document.

PORT_ENABLE resets to 0, and so does the ``clk``-domain copy. Every port is
therefore paused after power-up and during and after an AXI reset alone, and
firmware lets each port run by setting its bit once the port's link has come
up. Paused ports still take cells on their initial credits, which wait in
the VOQs. A core reset alone does not touch PORT_ENABLE, so the ports keep
the state that firmware last wrote.

STATUS, from release 1.5, tells firmware that the register port refused an
access, which it cannot see once the response has gone. Its bit 0,
ACCESS_ERROR, is set when the port gives a response with SLVERR, at the
edge that ends the cycle of that B or R handshake. A write of 1 to bit 0
with ``axi_wstrb[0]`` set clears it at the edge at which the write takes
effect. When a refused response and a clear fall on one edge, the bit is
set, so that an error that firmware has not yet read is never lost. Like
PORT_ENABLE, STATUS is reset by the AXI reset and kept through a core
reset. The register is one flop (``access_error_q``) and about 20 gates of
the register file's own logic, synthesized with the rest of it from
release 1.6. Release 1.5 added the same logic to its routed top from spare
cells (see Metal-only changes).

Memories
========

The two memory types are two-port register files from the kit. We use them
through our wrappers and behavioural models.

.. table:: Memories

   ============= ======================= ============ ============= =====
   Use           Kit macro               Size (um)    Per partition Total
   ============= ======================= ============ ============= =====
   VOQ store     ``fakeregfile_128x64``  8.36 x 33.60 4             16
   output buffer ``fakeregfile_64x64``   8.36 x 28.00 16            64
   ============= ======================= ============ ============= =====

The wrappers expose one write port and one read port on a single clock. Read
data appears in the cycle after the read address is presented. If a read and
a write hit one address at the same edge, the read returns the old word, a
case the design avoids. ``wmask_in`` is tied to all ones inside the wrapper,
and ``rclk`` and ``wclk`` each take the core clock through a clock gate of their own (see SRAM clocking). The pins sit on M4 along
one long side. The macros block M1 to M4, and M5 and M6 route across them.

The kit provides only a typical Liberty view of these macros and no usable
model. Any timing figure that involves them is therefore an estimate and
carries a 10% derate. The view gives 50 ps setup, 50 ps hold and 218 ps
clock to read data, and it applies the same hold at FF.

That hold is the main hazard inside a partition. At FF a flop launches its
data about 40 ps after its clock. With the derate the SRAM asks for 55 ps
plus 10 ps of hold uncertainty, so an SRAM clock pin level with the flops
leaves about -25 ps of slack on each of the 1,568 flop-driven SRAM inputs of
a partition (16 x 78 plus 4 x 80). We clock the SRAM pins about 40 ps ahead
of the flops instead, which turns that into about +15 ps. Their input setup
paths lose 40 ps of the cycle, and their outputs lose nothing, since
read data comes 218 ps after the clock. These figures rest on the typical
view and are estimates until the clock-tree run of ``xbar_group`` measures
them.

SRAM clocking
-------------

Every SRAM clock pin has a clock gate of its own, inside the SRAM wrapper,
which passes the core clock only in the cycles that access that side. The
typical Liberty view charges 1.345 pJ for each transition of an SRAM clock
pin, whatever the enables do, so a free-running pin costs 2.69 mW at
1.0 GHz (2.96 mW at 1.1 GHz). Up to release 1.2 all 40 pins of a partition
ran freely and cost 107.6 mW of its 141.6 mW on the workload. Both figures rest on the typical
view and are estimates.

A side is accessed at a rising edge of ``clk`` when its enable pin
(``wen_in`` or ``ren_in``) is 1 at that edge. A cycle runs from one rising
edge of ``clk`` to the next. For each pin, in simulation without delays:

* in a cycle whose rising edge accesses its side, the pin rises exactly
  once, while ``clk`` is high,
* in any other cycle it rises at most once, while ``clk`` is high,
* it never rises while ``clk`` is low.

An enable that is unknown at a rising edge of ``clk`` is an error from the
eighth cycle of the power-up reset on. The testbench checks exactly these
rules on all 160 clock pins in every run. The last rule matters because a
write clock that rises in the low phase writes the next edge's address and
data half a cycle early. That changes no port, so only the SRAM clock check
of the testbench sees it (design review R25). Every other check of the
testbench judges a read or a write by the enable at the edge of ``clk``,
never by the pin's own edge.

Each gate is enabled by the very signal that its macro samples at the same
edge, so the pin rises exactly in the access cycles and the rules above
hold by construction.

.. table:: SRAM clock gates of a partition

   ================= ===== ======================== =========================== =================
   Pin               Count Enable                   Source of the enable        Accesses per cycle
                                                                                (workload)
   ================= ===== ======================== =========================== =================
   VOQ ``wclk``      4     ``write_enable``         ``input_valid``: port       0.999
                                                    registers and VOQ counts
                                                    of the previous edge
   VOQ ``rclk``      4     ``read_enable``          ``request_valid_q``         0.999
   buffer ``wclk``   16    ``write_enable``         ``buf_wr_q``                0.250
   buffer ``rclk``   16    ``read_enable``          ``rd_en_q``                 0.248
   ================= ===== ======================== =========================== =================

Every enable comes from registers of the partition that were loaded at the
previous edge, and ``rd_en`` from the spine is registered in the slice
before it is used. No gate enable therefore crosses the partition boundary.
The VOQ write enable is the only one with logic behind its registers (the
ready and overflow terms), and it is also the one that the macro samples.

Gating moves nothing in the cell path. The VOQ is still read in the cycle
in which the credit is on the pins, and the output buffer is still read in
the cycle after ``rd_en`` is registered. A read port whose clock does not
rise cannot change its output, and its word is taken in the cycle after the
read either way. The macros hold no control state, so their gates have no
reset term. During a core reset every enable above is held at 0 (the port
ready, read request, ``buf_wr_q`` and ``rd_en_q`` registers are reset), the
SRAM clocks stop, and the pointers that decide the next access are reset in
flops.

Clocks, resets and modes
========================

Clocks
------

.. table:: Clocks

   =============== ===================================== ============= ======================================
   Clock           Source                                Period (func) Drives
   =============== ===================================== ============= ======================================
   ``clk``         port ``clk``                          908 ps        partition registers, the spine's core
                                                                       logic
   ``axi_clk``     divide-by-2 in the spine, defined at  1.816 ns      register file and AXI interface
                   the output of the test clock mux
   ``axi_clk_out`` forwarded copy of ``axi_clk``         1.816 ns      the AXI master
   =============== ===================================== ============= ======================================

The divider is a toggle register in the ``clk`` domain. The test clock mux
(select = ``test_mode``) passes the divider output in ``func`` and ``clk``
through three delay cells in ``shift``, and ``axi_clk_out`` is driven from
the mux output. There are no asynchronous clocks.

Clock gates
-----------

All clock gates are the kit's integrated clock gate behind our wrapper. The
gate latches its enable while ``clk`` is low and passes the next rising
edge when the latched enable or the test enable is 1, so an enable that
settles before the edge cannot make a glitch.

.. table:: Clock gates

   ======================== ======= ================================ ==================== ============
   Gate                     Count   Enable                           Clocks                Since
   ======================== ======= ================================ ==================== ============
   SRAM write port          20 per  the macro's ``wen_in``           one ``wclk`` pin      release 1.3
                            group                                                          
   SRAM read port           20 per  the macro's ``ren_in``           one ``rclk`` pin      release 1.3
                            group
   slice write register     16 per  a cell selected for the buffer   64-bit write data     release 1.0
                            group                                    register
   slice read-data register 16 per  ``read_valid_q``                 64-bit read-data      release 1.0
                            group                                    register
   spine midline register   16      far pair picked, stage 3         64-bit midline        release 1.0
                                                                     register
   spine egress register    16      ``read_valid_q[4]``              64-bit egress data    release 1.0
                                                                     register
   cell counter upper bits  32      carry out of the counter's low   upper 28 bits of one  release 1.3
                                    four bits, or core reset         cell counter
   ======================== ======= ================================ ==================== ============

The slice and spine data register gates clock wide data registers that
have no reset, so none of them needs to open for a reset. Each of the
spine's 32 cell counters (``ING_CELLS`` and ``EGR_CELLS`` of every port)
counts its low four bits on the free clock. Its upper 28 bits take a new
value only when the low bits wrap, in one increment out of sixteen, so their
gate is enabled by that carry. The gate also opens while ``core_rst_n`` is
low, because the counters clear synchronously with the core reset. The
carry is the upper bits' load enable as well, so a counter counts right
with its gate held open, as it is in ``test_mode``. The counter's value and
timing are those of a plain 32-bit counter.
The partition's control registers that load rarely (VOQ pointers and
counts, buffer pointers) stay on the free clock, because their measured
saving is too small to pay for 96 more gated branches (see Power).

The test enable of every gate, old and new, is ``test_mode``. It is 1
through the whole of a test, shift and capture, so every gate is open in
every test cycle and the SRAMs and gated registers see the same clock as
the free-running flops. Scan patterns and the scan shift check are then
those of release 1.2, where the SRAM clocks ran freely. ``test_mode`` is
held by case analysis in both modes, so the gates' test pins carry no
timing path. The price is that scan does not test the gate enables, since
they have no effect while ``test_mode`` is 1. Each of them is functional
logic that the testbench covers, and a gate held open by a fault only
costs power. The SRAM activity check sees that on every SRAM pin, and the
spine's unit bench on every counter gate (see the checks page).

An SRAM gate stands beside its macro's clock pin. The kit's smallest gate
is too weak for the pin's 25 fF, so the tree builder puts one buffer
between the gate and the pin, and the gate drives nothing else. Its enable
is launched by a partition flop about 135 ps after the gate's own clock
edge at SS (the pin's 40 to 55 ps lead over the flops, see Clock
distribution, plus the gate and its buffer), so the enable path has a cycle
less that lead, the gate's setup and the uncertainty, about 760 ps. On the
partition's final layout the worst enable, a VOQ write enable through its
ready and overflow terms, meets setup by 206.0 ps at SS. The same lead
makes the enable's hold easy, since the launching flop is clocked later
than the gate, and every gate enable meets hold at FF by 121.6 ps or more
(``sram_gates.rpt`` of the final stage, Release 1.3 run).

Modes
-----

.. table:: Modes

   ========= ================================== ================================================
   Mode      Pins                               Behaviour
   ========= ================================== ================================================
   ``func``  ``test_mode`` = 0, ``scan_en`` = 0 ``clk`` at 1.1 GHz, ``axi_clk`` divided from it,
                                                reset synchronizers in use
   ``shift`` ``test_mode`` = 1, ``scan_en`` = 1 ``clk`` at 100 MHz, the AXI domain on ``clk``
                                                through the delay cells, resets from the
                                                pins, clock gates forced open
   ========= ================================== ================================================

The design has full scan with 20 chains. Each partition has four and the
spine four, and each chain runs straight to one ``scan_in`` and one
``scan_out`` bit at the top.

Resets
------

Two asynchronous, active-low pins reset the design. ``rst_n`` clears the
core domain (the partitions, the schedulers, and the credit and cell
counters), and the link layers at both ends are reset along with it.
``axi_rst_n`` clears the AXI domain, which is the register file and the AXI
handshakes. The kit's scan flops have no asynchronous reset, so all logic
outside the synchronizers uses a synchronous reset. Only control state is
reset (valids, pointers, counts and state machines), and wide data registers
are not.

The core, hold and AXI chains are clocked by ``clk``, and in ``test_mode``
each chain's output is taken straight from its pin.

.. table:: Reset chains

   =============== ============================ ============================ ==================================
   Chain           Input                        Stages                       Drives
   =============== ============================ ============================ ==================================
   core            ``rst_n``                    2 synchronizer stages, then  ``core_rst_n`` of the partitions
                                                2 plain flops                and the spine's core logic
   hold            low only while both pins     2 synchronizer stages, then  the divider's run enable
                   are low                      2 plain flops
   AXI             ``axi_rst_n``                2 synchronizer stages, then  the AXI domain's synchronous
                                                6 plain flops                reset, sampled on ``axi_clk``
   AXI output gate ``axi_rst_n`` clears it,     one flop on ``axi_clk``      AND gate on each AXI ready and
                   AXI reset is its data                                     valid output
   =============== ============================ ============================ ==================================

The synchronizer stages clear asynchronously with the pin and release on
``clk``. Their output therefore falls at an arbitrary time, and a
synchronous reset fed from it would change flop inputs in a running domain
at that time. For example, ``axi_rst_n`` falling alone while PORT_ENABLE
bits are set would move the PORT_ENABLE flops' inputs at an arbitrary moment,
and the core, which samples those flops, could go metastable. Simulation and
timing analysis both miss this. The two plain flops after each synchronizer
make the assertion synchronous as well as the release.

The divider stops while both resets are asserted, and its toggle register is
cleared while it is stopped, so ``axi_clk`` and ``axi_clk_out`` stay low. It
keeps running when only one domain is in reset. It stops and starts again
with the hold chain's delays, so when both pins are low together for fewer
than 3 ``clk`` cycles it stops for a few cycles after the first pin has
risen. The hold ends when either
pin rises. The AXI chain is four flops longer than the hold chain, so
whatever the order of the pins, the AXI reset ends at least 4 ``clk`` cycles
after the hold, which is two ``axi_clk`` edges. The AXI registers thus get
at least two clock edges under reset, even when both pins rise together.

While the divider is stopped the AXI registers get no clock, so their
synchronous reset cannot clear them, and at power-up they hold arbitrary
values. The AXI output gate covers this. Its flop clears as soon as
``axi_rst_n`` falls and sets on the first ``axi_clk`` edge after the AXI
reset is released. Each AXI ready and valid output passes through an AND
with it. The handshakes inside the register file use the gated signals, so
the register file sees the same transfers as the master. We clock the gate
on ``axi_clk`` so that the AXI outputs keep the timing of the other AXI
registers.

What each port does during each reset, and when it first takes a transfer
afterwards, is given in the *Kassel-XBAR interface* document, section
Resets.

Floorplan
=========

The four partitions sit in two pairs on either side of a vertical spine.
``u_group0`` is in the north-west corner and ``u_group1`` in the south-west.
The east pair are the west pair flipped about the vertical axis (MY), which
puts their outer edge on the east side. A partition's ingress pins are on
its outer edge, and everything that goes to the spine leaves from the
opposite side, the spine edge. A plain channel between two partitions is
10 um wide at most. Between each partition's outer edge and the die edge a
narrow strip of rows holds a port buffer on every ingress port.

Partition size
--------------

Until synthesis had run we started from an estimate of 3,400 um\ :sup:`2` of
standard cells, which counts scan, taps, the clock tree and hold cells.
Utilization counts cells, taps and macros over the core, as sign-off does.
Releases 1.0 to 1.6 used the outline derived from the first synthesis,
120.096 x 144.180 um (17,315 um\ :sup:`2`), which the *Layout flow* notes
derive in their section Outline. In release 1.6 its cells and taps took
3,288 um\ :sup:`2`, 48.7% of the core with the SRAMs.

Release 1.7 takes the outline down to 118.368 x 141.480 um. The SRAMs stay
at 4,869 um\ :sup:`2`, so the outline follows from the cells and taps alone,
and each um\ :sup:`2` of them is worth about two of outline. We measured
the area by class first and took it back at its cause (see Area recovery
below), and then read the utilization on a routed trial of the new outline
with the tree and the hold cells in.

.. table:: Partition outline of release 1.7

   ============================= ===================================== =====================
   Item                          Arithmetic                            Result
   ============================= ===================================== =====================
   VOQ SRAMs                     4 x 8.36 x 33.60 um                   1,124 um\ :sup:`2`
   output buffer SRAMs           16 x 8.36 x 28.00 um                  3,745 um\ :sup:`2`
   height                        4 VOQ slots of 129 rows, 2 x 1.08 um  141.480 um
                                 core margin
   width at 1.2 tall to 1 wide   141.480 / 1.2, on the 0.432 um grid   118.368 um
   core                          116.208 x 139.320 um                  16,190 um\ :sup:`2`
   cells and taps at 48%         0.48 x 16,190 - 4,869                 2,902 um\ :sup:`2`
   routed trial (508a13d)        2,942 um\ :sup:`2` of cells and taps  48.25%
   Release 1.7 run               2,944 um\ :sup:`2` of cells and taps  48.26%
   ============================= ===================================== =====================

The height cannot come down further. The core of 141.48 um holds 516 rows,
the four VOQs stand in slots of 129 rows (34.83 um) each, and a VOQ of
33.60 um placed on the row grid two rows above its slot's floor leaves
1.23 um to the next one. That gap is inside the VOQs' keep-out, the macro
halo of 1.512 x 1.080 um, so it holds no cells. The output buffer array is
4 x 28.00 + 2 x 6 + 12 = 136 um tall and fits the core with 1.66 um to
spare at each end. At 1.2 to 1 the outline cannot go below about
16,680 um\ :sup:`2`, and a smaller one would only narrow the partition. The
1.728 um of width come out of the arbiter's span between the VOQ column and
the buffer array, which falls from 28.62 to 26.89 um.

The outline is kept although the routed trial reads 48.25% and not the 48%
that the plan asked of it. The trial carries every hold cell and the whole
tree, since hold is repaired only on global routes and routed wires, so the
release build repeats it and keeps 0.75 points under the 49% of the outline
check. A larger outline at 48% would have to be 119.232 um wide, over the
specification's 16,800 um\ :sup:`2`. The miss is listed in ``tb/pending``.

Spine and die
-------------

At the midline, the far pairs' words leave the midline registers, 512 bits
northward for egress ports 0-7 and 512 southward for ports 8-15. These 1,024
wires cross the midline on the vertical layers M5 and M7. A 60 um spine
offers 60 / 0.048 = 1,250 tracks on M5 and 60 / 0.064 = 937 on M7, 2,187 in
all, so the crossing takes 47% of them and leaves the rest for the spine's
local wiring and power. The same tracks serve the 680 pins of the south edge
(31%).

Each ingress port passes through a buffer at the top, between its die pin
and the partition pin, because the partition's ingress budget counts on one
and no port may meet logic unbuffered. These 1,200 buffers stand in strips
of rows 2.70 um wide along the west and east die edges, next to their pins.
The strips put each partition 4.32 um in from its die edge.

The north and south partitions of a column are one abstract placed twice
without a flip in y, so the offset between their origins (the partition
height plus the channel) must be a whole number of rows and of M4 tracks,
which is a multiple of 2.16 um. Partition corners therefore go on a 2.16 um
grid, and the channel grows from its least width of 2.16 um to the next grid
line. With the release 1.7 outline the die is 2 x (4.32 + 118.368) + 60.048
= 305.424 um wide and 2.16 + 141.480 + 3.24 + 141.480 + 2.16 = 290.520 um
tall, 88,731 um\ :sup:`2` against the specification's 88,900. The west pair
stands at x = 4.320 um and the east pair at x = 182.736 um, and the north
pair at y = 146.880 um, 144.72 um (67 steps) above the south pair. A 2.70 um
channel with the new height would put the origins 144.18 um apart, a quarter
of an M4 track off the grid, and the outline check fails it. The die goal
holds for partition widths up to about 118.64 um.

Release 1.6 had a die of 2 x (4.32 + 120.096) + 60.048 = 308.880 um by
2.16 + 144.180 + 2.70 + 144.180 + 2.16 = 295.380 um (91,237 um\ :sup:`2`),
with the origins 146.88 um (68 steps) apart.

Pins
----

.. table:: Top-level pins by edge

   ================== ================================= ===== ===========================
   Group              Per port                          Pins  Edge
   ================== ================================= ===== ===========================
   ingress 0-7        1+4+64 in, 1+4+1 out = 75         600   west
   ingress 8-15       75                                600   east
   egress 0-7         1+64 out, 1 in = 66               528   north, within the spine
   egress 8-15        66                                528   south, within the spine
   AXI4-Lite          65 in, 41 out, ``axi_clk_out``    107   south, centre
   clock and resets   ``clk``, ``rst_n``, ``axi_rst_n`` 3     south, centre
   scan and test      1+1+20 in, 20 out                 42    south, beside the AXI pins
   total                                                2,408
   ================== ================================= ===== ===========================

The south edge carries 528 + 107 + 3 + 42 = 680 pins. The ingress pins of
ports 0 and 8 are at the north end of their edges, and each port's credit
and ready outputs sit beside its inputs.

.. table:: Partition pins by edge

   ===== =============================================== ===== ================
   Edge  Pins                                            Count Tracks used
   ===== =============================================== ===== ================
   outer 4 ports x 75, local port 0 at the north         300   10% of M4
   spine ``rd_data`` 1,024, ``rd_en`` 16, ``buf_wr`` 16, 1,076 20% of M4 and M6
         ``ing_accept`` 4, ``port_enable`` 4, ``clk``,
         ``core_rst_n``, ``scan_en``, ``test_mode``,
         ``scan_in`` 4, ``scan_out`` 4
   ===== =============================================== ===== ================

On the 141.5 um edge M4 offers 2,947 tracks and M6 offers 2,210. The outer
edge's 300 pins come to one pin per 0.48 um. On the spine edge ``rd_data``
for buffers 0-7 is in the north half and for buffers 8-15 in the south half,
the control pins and scan pins are in a middle band, and ``clk`` is at
mid-height.

Inside a partition
------------------

Take a west partition, whose spine edge is on the east. Cells move from west
to east through it. Along the outer edge runs a strip of rows 5.616 um wide,
which holds the 300 ingress port registers and ready and credit output
registers next to their pins, so that each ingress path is a pin, the top's
port buffer and a register. Behind it the VOQ SRAMs form a column 8.208 um
from the outer edge (the 1.08 um core margin, the strip and the 1.512 um
macro halo), each next to the pins of its port, and their pins point
inwards. The arbiter and the VOQ control logic fill the middle. Against the
spine edge the sixteen output buffers stand in four rows of four, buffers
0-7 in the two upper rows. Neighbouring columns are flipped so that their
pin sides face each other across a channel, and the crossbar write registers
and read-data registers are placed in those two channels. The scripts find
macros, pins and blockages by query, so one set of scripts serves both
orientations.

Area recovery
-------------

Release 1.7 took the partition's standard cells and taps from 3,288 to
about 2,942 um\ :sup:`2` (11%). ``make area-breakdown`` splits a final
layout by class (synthesized logic by the unit that it feeds, registers,
clock gates, clock tree, hold cells by the endpoint that they pad, repair
and port buffers, the scan enable tree, spares, ties, and taps with end
caps), and ``make hold-profile`` gives the partition's hold slack by
endpoint kind against the 6 ps target, with the scan hops behind it. The
levers are built in flow order, and each was judged on a routed trial of
its own (run record *Area recovery*).

.. table:: Area levers of the partition, in flow order

   ================================== ===========================================================
   Lever                              Change
   ================================== ===========================================================
   synthesis                          effort max, which spends the spare time of paths off the
                                      arbiter's occupancy loop and the crossbar's write paths on
                                      area (the mapped area falls from 7,021.9 to 6,974.6
                                      um\ :sup:`2`, and the clock is still met)
   tie cells                          one tie cell beside each SRAM for its 64 write-mask pins,
                                      in place of one per pin (1,280 cells, 56 um\ :sup:`2`)
   scan enable tree                   clusters of about 32 SE pins in place of 16; ``scan_en``
                                      is constant in both modes, so only the slew and
                                      capacitance limits judge it
   port budgets                       the hold minimums count the top's read mux and port
                                      buffers (see Timing budgets)
   scan chains                        reordered along the built tree (below)
   hold repair                        on global routes and routed wires only, and only where an
                                      endpoint is under its margin (see Timing budgets)
   ================================== ===========================================================

Once the tree is built, each scan chain keeps its flops, its pins and its
last register, but takes the others leaf buffer by leaf buffer, the leaf
whose flops arrive latest at FF first, and within a leaf the nearest flop
next. A scan input then takes its data from a flop on its own leaf or on one
that arrives no earlier, and of about 4,090 scan hops in a partition about
3,760 stay within one leaf (2,545 in release 1.6). The chains keep their
lengths, and no chain ends on a spare flop.

The clock tree keeps the builder's sizes. Taking each buffer down to the
smallest size that kept its loads' slew within 50 ps and moved their latest
arrival by 4 ps at most saved 17 um\ :sup:`2` on the old outline and kept
its latency there. On the new outline it put the flop mean 7 ps later and
the SRAM pins up to 71.8 ps ahead of it at SS, and the block skew came to
102.2 ps against 100, so that lever was dropped. Cells that repair made
larger or added could not be taken back for area either. On
the routed trial, power recovery with 30 ps of setup slack kept at SS gave
back 2 um\ :sup:`2`, so that lever was dropped. Aiming the ingress input
registers 4 ps ahead of the flop mean saved 1.7 um\ :sup:`2` of hold cells
and cost 4.8 um\ :sup:`2` of repair buffers, and was dropped too. The spare clusters,
the registers and the port buffers that sign-off asks of every port are
kept as they are.

Power grid
==========

The partition grid is made of M1 and M2 rails, M5 straps running across the
M4 supply stripes of the SRAMs, and M6 straps, which form the partition's
supply pins. At the top, the rows of the spine and of the two port buffer
strips get rails of their own. A rail takes current only where an M5 strap
crosses it, so each of these three stretches of rows gets M5 pairs in equal
shares of at most 10.8 um, and M6 pairs share out the core height the same
way. M7 straps run over the whole block and connect down to the M6 pins of
the partitions. One M7 pair stands over the middle of each strip and one
right over each partition's centre column, because the IR analysis draws a
partition's current there, and the others share the distances between these
evenly. M8 pairs every 5.4 um and M9 pairs every 10.8 um complete the grid. The block's supply pins are its M9
straps. The chip must connect to each of them, and the IR analysis feeds
each strap along its length, as the chip's bump grid above the block will.

Each rail may drop 3% statically. The drops in the two levels add up, so we
give the partition grid 1.0% and the top grid 2.0% (7 mV and 14 mV at the
nominal 0.70 V). The top gets the larger share because its straps are longer
and carry the current of four partitions and the spine. The IR analysis
counts 1.0 mW for each 64x64 SRAM and 1.5 mW for each 128x64 SRAM, which
makes 16 x 1.0 + 4 x 1.5 = 22 mW of SRAM per partition and 88 mW for the
block. The logic's share comes from the activity of the sustained workload.
The SRAM figures are fixed allowances rather than values from a power model,
so their share of the drop is an estimate.

Clock distribution
==================

The tree aims at 545 ps of insertion at SS for each ``clk`` sink, flop or
SRAM clock pin. No sink may be later than 595 ps and the port registers have
to fall between 495 and 595 ps, since the clocks of the link layers are
balanced to 550 ps. By port registers we mean the ingress port registers
and credit output registers of the partitions, together with the spine's
egress and AXI registers. Skew may reach 80 ps inside a partition and 100 ps
over the whole block.

The ``clk`` pin is in the middle of the south edge. From there one trunk,
shared by all sinks, climbs the spine to the centre of the block. We put
most of the delay into this trunk, because common path pessimism removal
cancels it in hold checks. At the centre the tree divides into two branches,
one to the four partition clock pins (half-way up each spine edge) and one
to the clusters of the spine. Each branch starts with a buffer of its own
(BUFx6f), so that delay can be put in front of either.

The delays are computed from what the tree builder leaves, measured at SS on
the placed top. Let A_s be the mean arrival of the spine's boundary
registers and A_p the mean arrival at the partition clock pins, both taken
once the two branch buffers are in and the four pins are balanced (see
below), and L_p the partition's mean flop latency. The partition's views
stage reports L_p at SS and at FF with no driving cell on its ``clk`` port,
as the top drives it from a clock buffer, but with a 20 ps input ramp. In
the flat block the top's buffers give each partition pin about 40 ps of slew
at SS, and the flops then sit 187 ps behind the pin, which that ramp
reproduces (with no ramp the views read 182 ps, and the partitions landed 5
ps later than the top had aimed). With the aim t = 545 ps, the two
shortfalls are S_s = t - A_s and S_p = t - L_p - A_p. The trunk takes T =
min(S_s, S_p). Its stage count is T over the measured delay of one stage,
rounded down, and the stages are spread evenly from the root to the centre
buffer. Wire between the stages adds some delay, so while the trunk measures
longer than T, stages are taken out again from the root end. What the
trunk's measured delay leaves of each shortfall goes in front of the branch
buffer as a chain of HB4, HB1, BUFx2 and BUFx2 SLVT cells. The counts are
rounded down but the last, which is rounded to the nearest, and each cell's
delay is measured as it is placed. A rounded cell that leaves the chain
further from its delay than it was is taken out again, because an SLVT BUFx2
in front of a heavy load can add twice its 15 ps estimate.

Before any delay goes in, each buffer of the builder's tree takes the
smallest size (BUFx4 to BUFx16f, in its own flavor) that keeps the slew at
every load within 50 ps at SS and moves the latest load's arrival by at most
6 ps. The builder sizes its buffers for far less slew than the limit, and on
the first release 1.6 top its larger leaves drew about 0.4 mW more than the
release 1.5 tree, which took the top's own cells to 13.22 mW against the
13.0 mW goal. Sizes by slew alone saved 0.45 mW but spread the leaves so far
that interface pairs reached 35 ps. With the 6 ps bound the builder's
balance holds, and the top drew 12.938 mW in a power-only run.

The boundary pairs matter more than the target, so the tree is balanced in
three places. The first is the partition clock pins. The builder drives all
four from one buffer. While they shared it, a delay cell could only go
straight in front of a pin, where it moved the pin by about 30 ps, and two
partitions were left 10 ps late at SS alone. Each pin therefore gets a
driver of its own, a copy of that buffer placed at the pin, before the
branch buffers go in. The pins are brought to the latest of the four with
SLVT BUFx2 cells in front of their drivers at SS, and each driver then takes
the threshold flavor (L, R or SL) that brings its pin nearest the four pins'
mean at SS and FF together. This is done before the shortfalls are measured,
so that they already hold that delay. In the second place, after the branch
chains, the earlier of the two groups, spine or partitions, gets SLVT BUFx2
cells in front of its branch buffer until its mean at SS is nearest the
other's.

The third place is the spine's leaves, where each boundary register aims at
the partition register that it meets rather than at 545 ps. Its target at
each corner is that partner's measured arrival, which is the partition's
clock pin, plus L_p at that corner, plus the partner's own offset from the
partition's flop mean. The views stage writes the offsets of the spine ports'
registers at SS and at FF. For example, the spine register that captures
``rd_data[340]`` of ``u_group0`` aims at the clock pin of ``u_group0`` plus
L_p plus the offset of the partition's ``rd_data[340]`` register. A register
that meets two partitions (an egress register and its near pair, for
example) takes the mean of its two targets. Every leaf buffer of the spine
whose boundary registers are early against their targets gets a chain of
SLVT BUFx2 cells. A cell adds about half as much at FF as at SS (the flow
counts 0.55), so the chain gets the delay that leaves the larger of the two
corners' misses smallest, and a leaf for which that delay is under half a
cell gets none. Leaves balanced at SS alone had put pairs 21 to 24 ps apart
at FF. Each of these leaves then takes the flavor that brings its registers
nearest their targets at both corners. A register that is still more than
15 ps off at either corner, because its leaf also serves registers with
other targets, moves to the leaf within 40 um whose arrival suits it best,
if that gains more than 1 ps. That estimate takes the wire to the register
as unchanged. Only a leaf behind the same clock gate as the register's own
(or behind none) may take it, because a leaf behind another gate changes
what the register stores. A trial that moved a register onto a gated leaf
failed sign-off's equivalence check on that register.

The delay cells leave the block's mean flop latency up to half a cell off
545 ps, so the tree stage ends by centring it with the trunk. The trunk
buffers swap threshold flavors one at a time, each time taking the swap that
brings the mean nearest the target, until no swap brings it nearer. The
trunk is common to every ``clk`` sink, so a swap moves all of them by the
same few ps and leaves the pairs as they are. The block mean counts the
spine's flops at their clock pins and each partition's flops as its pin's
arrival plus L_p, weighted by flop count.

After routing, the ECO stage repeats the balancing on the extracted
parasitics. It balances the partition pins with cells and flavors, the two
groups with the spine measured over all its flops, and the spine's leaves
with cells, flavors and moves. A flavor swap keeps the cell's footprint and
pins, so only the nets of new cells and moved registers are routed again.

The tree stage works on estimated wires, and routing moves the result. On
the release 1.0 layouts the routed clock came out about 2 ps later than the
estimates instead of the 20 ps sooner that the aim then allowed for, and
every group landed about 28 ps past 545 ps. So the aim carries no allowance,
and the ECO stage measures the routed block's mean flop latency (the spine's
flops at their clock pins, and each partition's as its pin's arrival plus
L_p, weighted by flop count) and centres it on 545 ps through the trunk,
which every ``clk`` sink shares, so that the interface pairs do not move. A
trunk buffer is taken out while its delay brings the mean nearer the target,
and SLVT BUFx2 cells go in front of the trunk while the mean is early by
more than half a cell. A late mean can only lose a whole trunk buffer, which
is too coarse, and the base of release 1.5 stayed at a block mean of 560.2
ps. The trunk's flavors are therefore swapped afterwards as in the tree
stage. Where the mean is still more than 2.5 ps off, one more SLVT BUFx2 is
tried in front of the trunk with the flavor swaps after it, and it is kept
only if the mean ends nearer. On the layouts of 5edca96, with the flow's own
extraction, the block mean landed within 1 ps of 545 ps, and the worst
interface pairs were 12.3 ps apart at SS and 16.8 ps at FF.

.. table:: Trunk and branches at the clock-tree stage (SS)

   ================================ =============================================
   Quantity                         Value
   ================================ =============================================
   builder's tree                   387 buffers for 4,234 sinks, 126 of them
                                    made smaller by slew
   partition pins                   a driver each; 1 SLVT BUFx2 in front of two
                                    of them (17.7 and 17.9 ps), then the four
                                    drivers' flavors, the worst pin 2.5 ps from
                                    the pins' mean
   A_s, A_p after the branch        370.4 ps, 204.4 ps
   buffers
   L_p                              212.5 ps
   S_s, S_p                         174.6 ps, 128.1 ps
   trunk                            3 stages of BUFx4, the first 37.9 ps,
                                    118.8 ps in all
   spine branch                     1 HB1, 1 BUFx2 and 1 SLVT BUFx2, 61.2 ps of
                                    55.8 ps
   partition branch                 1 SLVT BUFx2, 16.2 ps of 9.3 ps
   pair balance                     within half a cell, no cell
   spine leaves                     29 of 126 leaf buffers, one or two SLVT
                                    BUFx2 each, then 85 leaf flavors; no
                                    register moved
   result                           spine boundary registers 555.4 ps,
                                    partitions' flops 551.4 ps; one trunk
                                    stage to LVT takes the block mean from
                                    551.7 to 540.9 ps
   divider chain                    3 HB4 and 3 HB1, 308.2 ps of 310.4 ps
   routed (ECO stage)               spine flops 535.4 ps, partitions' flops
                                    533.3 ps; 2 more spine leaves delayed and
                                    10 leaf flavors changed; 1 SLVT BUFx2 in
                                    front of the trunk takes the block mean
                                    from 533.7 to 547.8 ps, and a second with
                                    one trunk stage to SLVT to 545.0 ps, which
                                    is kept
   ================================ =============================================

The table comes from the clock-tree and ECO stages of the Release 1.6 run's
top, built on that run's partition, both from the sources of 49e90eb. The
block means in it are the flow's own, on its estimates at the tree stage and
on its own extraction at the ECO stage. The flat clock report on sign-off's
extraction gives the figures that count (see the clock report). Release 1.3
had L_p 211.3 ps and a trunk of the same 3 stages, and the release 1.5 base,
with its partition 14 ps deeper, could not centre its mean (560.2 ps).

On the release 1.3 views a partition's flops sit 211.3 ps on average
behind its ``clk`` pin, with the 20 ps ramp that the top's buffers give
(187 ps in release 1.2). At the top, a partition clock pin
counts as one sink whose insertion comes from the partition's timing view.
The SRAM clock pins must arrive about 40 to 55 ps before the mean of the
flops (see Memories), and each now sits behind its own clock gate. The gate
is placed beside the pin and the tree builder balances the pin, through the
gate and the buffer that it adds behind the gate, against the flops. During
the build a lead cell (HB1xp67, about 50 ps at SS and 27 ps at FF) stands in
front of each gate's clock input. Taking it out afterwards taps the gate
earlier by exactly its delay, so the pin keeps its lead over the flops.
Release 1.2 used the same lead cell in front of one tap buffer per macro.
On the release 1.3 partition the 40 gated pins sit 41.7 to 55.6 ps before
the flops' mean at SS (23.7 to 38.2 ps at FF), and the sinks of a
partition occupy 65.9 ps of the 80 ps skew limit.

The gated branch (lead, gate and buffer) is about 30 ps deeper than the
tap buffer was, and the tree builder balances every other sink to it, so
the partition's mean flop latency rose from 206.3 to 228.3 ps on the final
layout. The top absorbs that in its trunk (see the table above), and both
sides of each partition-to-spine pair carry about 25 ps more clock path
that is not shared (design review R40 and R41). More unshared path also
means more OCV in the partition's own hold checks, and the partition's hold
cells rose from 5.63% to 6.09% of its cell area, mostly on flop-to-flop
paths (design review R39).

The partition's 28 spare clock gates are kept off the clock while its tree
is built. Left on it, each gate is a sink that the builder clusters around,
and in the spare base of release 1.5 that made the tree 14 ps slower and put
read-data registers up to 14.5 ps off the flop mean. A gate hung below a
leaf buffer instead would clock its two flops one gate delay late, and on
one of the latest leaves that delay adds to the partition's skew (design
review B2). So once the tree is built, each gate takes the input net of a
leaf buffer, where it stands level with that leaf. The gates first go on
their nearest leaves, where the gate delay is measured, as the median over
the 28 at SS. A gate drives only two flops and is faster than a leaf, so
each gate then moves to the leaf within 30 um whose input arrival plus that
delay lands nearest the flop mean at SS. A gate with no leaf within reach
stays on its nearest one. Only leaves that no register clock gate feeds are
taken, so that every spare flop runs on the free clock.

The partition's leaves are then trimmed by threshold flavor. A leaf buffer
whose flops sit more than 3 ps from the flop mean at SS or at FF takes
whichever of the L, R and SL flavors brings its worst flop nearest the mean
over both corners. The buffers one level up are judged the same way on all
the flops below them, which catches leaves that are late or early together,
and then the leaves once more. The flavors share the footprint and the pins,
so a routed database keeps its wires. The spare flops count in the mean, but
their gates are not trimmed. The tree stage trims on estimated wires and the
ECO stage again on the extracted ones, before its repair. Every boundary
register must arrive within 10 ps of its copy's flop mean at SS and at FF,
and the clock report checks that rule. On the partition layout of df68e0f,
without the spare gates in the build, the builder gave a tree of about
release 1.4's depth, and the trim held the boundary registers within about 7
ps of the mean at both corners on the flow's extraction.

Release 1.6 trimmed leaves more than 6 ps off. On the 1.7 outline that left
boundary registers early at one corner and late at the other, which no
spine partner can follow at both, and the first release run's pairs came to
25.3 ps at SS. With a 3 ps limit a trial of the top read 20.4 ps at SS and
13.4 ps at FF on the flow's extraction.

The divider's clock pin is taken off the tree and hung on the start of the
trunk, behind a delay chain of its own that is built like the branch
chains. Its length brings the AXI registers to the aim in ``func``, through
the divider's clock to output, its inverter, the test clock mux and the AXI
tree. No AXI sink may exceed 714 ps. ``axi_clk_out`` is taken from the root
of the AXI tree.

In ``shift`` the mux passes ``clk`` through three HB1xp67 cells instead of
the divider (design review R7). These cells do not match the divider's path.
At SS they and the mux take 126.4 ps from the cells' input to the AXI clock
root, against 152.4 ps from the divider's clock pin. The layout makes up
most of the difference where it taps the cells. The tree builder sees the
mux's clock input through them and places their input in the spine's tree,
where the AXI registers behind them come level with the spine's flops. The
clock reaches that input 23.0 ps after the divider's clock pin (388.7
against 365.7 ps). On the final top layout of release 1.2 the AXI
registers arrive at 553.9 to 557.3 ps in ``func`` and 550.9 to 554.3 ps in
``shift``,
both inside the 495 to 595 ps window (``axi_clock.rpt`` gives both paths).
The clock report checks the AXI port registers against the window in both
modes.

The partition-to-spine interfaces are where hold is decided. ``rd_data``,
``buf_wr`` and ``ing_accept`` run from partition registers to spine
registers, and ``rd_en`` and ``port_enable`` run the other way. On each side
of such a pair about 300 ps of clock path lies after the centre split and is
not shared. The global limits would allow the two ends of a pair to sit
90 ps apart, and about 1,000 bits per partition would then fail hold. We
therefore budget skew per interface, and the two ends of a pair may be at
most 20 ps apart at SS and at FF. The boundary registers of a partition stay
within 10 ps of that partition's flop mean, as above. The spine registers
they talk to do not aim at 545 ps, because the block mean may sit a few ps
off it and a partition's mean off the block's. For example, a partition
register 10 ps late in a copy whose mean is 5 ps late, against a spine
register 10 ps early, leaves its pair 25 ps apart (design review B1). Each
spine register aims at its own partner's arrival instead, as described
above. The clock report shows each pair per instance at both corners.

Spare cells
===========

A change after tape-out is cheapest when it keeps the base layer masks and
changes only metal and vias. That needs unused cells of the right kinds near
the logic that changes, so both levels carry spare cell clusters from
release 1.5 on. A cluster holds 16 cells of the kit's RVT flavor, about
2.1 um\ :sup:`2`.

.. table:: One spare cluster

   ================= ======================== ===== ===================================
   Kind              Cell                     Count Use
   ================= ======================== ===== ===================================
   inverter          ``INVx1_ASAP7_75t_R``    2     polarity
   buffer            ``BUFx2_ASAP7_75t_R``    2     a long wire, hold delay
   NAND2             ``NAND2x1_ASAP7_75t_R``  2     decodes and enables
   NOR2              ``NOR2x1_ASAP7_75t_R``   2     decodes and enables
   AO22              ``AO22x1_ASAP7_75t_R``   2     a mux bit of read data or next state
   XOR2              ``XOR2x1_ASAP7_75t_R``   1     compare
   scan flop         ``SDFHx1_ASAP7_75t_R``   2     state, in the scan chains
   clock gate        ``ICGx1_ASAP7_75t_R``    1     clocks the cluster's two flops
   tie high, low     ``TIEHIx1``, ``TIELOx1`` 1, 1  the inputs, re-tied by metal
   ================= ======================== ===== ===================================

AO22 rather than AOI22 is used because a mux bit needs the true polarity,
and that leaves the inverters free. The buffers' inputs sit on the cluster's
tie-high net and every other input on its tie-low net, so both tie cells
have loads in the base and a change only moves pins between nets. Every data
output is open. The flops take D from the tie cell, their scan input and
output in the chains of their level, and their clock from the cluster's
gate. The gate's enable is on the tie-low net, its test enable is
``test_mode`` like every other gate, and its clock input is on the level's
clock net. At the top the tree builder clocks the gate at the aim of that
clock's registers. In the partition the gates are off the clock while the
tree is built, and each then takes the input of a leaf buffer near it (see
Clock distribution). No chain ends on a spare flop, since a flop that never
clocks in ``func`` holds an unknown value from power-up and must reach
nothing but the next scan input.

The partition holds 28 clusters in the logic between its SRAM columns, more
of them near the arbiter and the ingress logic. The top holds 16 along the
spine: four beside the register file with their gates on the AXI clock root,
and twelve on ``clk`` in two columns along the spine's length. Every
register must lie within 30 um of a spare flop of its own clock, and every
logic cell within 30 um of a cluster, on the placed base
(``make spare-distance-LEVEL``). The script ``flow/common/spares.tcl``
creates, places and fixes the clusters before global placement, from counts
and positions in each level's settings.

In ``func`` a spare gate is closed, so the constraints hold the outputs of
its flops at a constant and sign-off finds them static. In ``shift`` the test
enable opens the gate anyway, and the constraints hold its enable at 1, since
the timer would otherwise read the tie-low enable as a closed gate and leave
the chains through the spares untimed. The layout flow takes the enables as
unknown instead (``clock_spare_flops``), so that the tree builder and the
stage reports treat the spare flops as registers of their clock, and the
clock report lists them where a change would clock them.

A cluster costs its leakage and its gate's clock pin with a share of the
tree, about 1.8 uW at 1.1 GHz, because its flops never clock in ``func``.
The spares add 448 cells and 58.8 um\ :sup:`2` to the partition and 256 cells
and 33.6 um\ :sup:`2` to the top.

Metal-only changes
==================

A change after tape-out is made on the routed database of the base, which
is frozen. The base's sources and scripts stay as they are, so ``make``
rebuilds the base exactly, and the change is applied on top of it:

#. The specification, interface, model, RTL and testbench changes are
   patches, which make applies to a copy of the sources, and the patched
   bench runs through sign-off on that copy.
#. The change is written as gates of the spare kinds in a gate map. Its
   taps are named by the pins that drive them, and each tap's function is
   proved on the base's netlist before it is used. A tap that a new
   synthesis renamed is found again by its function.
#. A spare table in the stage script names the spare cell that takes each
   gate of the map. The script only moves pins, onto existing nets, new nets
   or the cluster's tie nets, and the flop's cluster gate gets its enable on
   the tie-high net.
#. Each moved pin's old wire is cut back to the nearest branch point, on M5
   or below. Every other wire stays. The new branches are routed on M1 to M5
   in a scratch session in which every other net is held as fixed metal, and
   they are spliced back into the base's DEF. The router's check and the
   antenna check then run on the result. An antenna would be mended by a
   layer jump, because a diode is a new cell.
#. The change has its own sign-off configuration, with the same limits and
   a frozen table whose start is the base's routed top. It keeps the base
   layers (the same cells in the same places, fill included), ports, pins,
   pin order, outline and clock tree, and every layer above M5 with its
   vias, and bounds cells added, removed, resized and moved at 0.
#. The masks of the change are the layers whose shapes differ between the
   base's and the change's GDS.

The worked case is STATUS in release 1.5. Its five patches applied to the
release sources, and its gate map put one flop and 18 gates on three of the
four spare clusters beside the register file, with one cluster gate
re-tied. The change rerouted 47 nets, added 1,493 shapes and took out 176,
all on M1 to M5 and V1 to V4, and its sign-off configuration found no cell
added, removed, resized or moved. The patches, the gate map, the stage
scripts and the configuration are kept in the release commit, e742de4, and
``git checkout e742de4 && make signoff`` builds the base and the change
again. The next full mask set takes such a change into the sources, as
release 1.6 did with STATUS, and gives the spare cells back to the base.

Timing budgets
==============

Setup is checked at SS (0.63 V, 100 C) and hold at both SS and FF, with 5%
OCV on cells and nets. The clock uncertainty is 30 ps for setup and 10 ps
for hold. Hold buffers must stay under 10% of the cell area, and SLVT cells
may make up at most 35% of the cells. Port budgets count from the mean clock
arrival at the port registers.

Release 1.6 aims at +5 ps or more of hold slack at FF in both modes, at each
level and in the flat run. The flat run repairs nothing of its own, and in
release 1.5 it read 0.1 ps under the top (design review B4). Each level
therefore repairs hold to +6 ps in its tree, route and ECO stages, and the
threshold recovery puts back a swap that takes a path's hold slack under 6
ps. Release 1.5 repaired to 5 ps in the tree and route stages and to 1 ps in
the ECO stages, which left its top at +1.8 ps and the flat run at +1.7 ps.

From release 1.7 the partition repairs hold only on the global routes of its
route stage and on the routed wires of its ECO stage, and only the endpoints
under the margin get cells. Repaired on placement estimates in the tree
stage, and padded wherever an endpoint met the margin narrowly, the ports and
scan inputs that took a delay cell still had 19 ps and more of slack after
routing. The ECO aims at 8 ps on its incremental global routes, because
detailed routing of its cells took about 2 ps back. The margins themselves
stay as release 1.6 set them.

.. table:: Block port budgets (func)

   ===================================================== ===============================
   Interface                                             Budget outside the block
   ===================================================== ===============================
   ingress inputs, credit and ready outputs              400 ps
   egress outputs                                        450 ps
   egress credit inputs                                  400 ps
   AXI4-Lite inputs and outputs                          1.0 ns on ``axi_clk_out``
   scan, test and reset ports, and all ports in shift    30% of their clock's period
   ===================================================== ===============================

The link layers keep their own timing, so these budgets stay in absolute
terms at the faster grade. At 908 ps the core-clock paths through them lose
the 92 ps by which the period shrank, and paths captured by ``axi_clk`` lose
184 ps, because its period falls from 2.0 to 1.816 ns while the AXI budgets
stay at 1.0 ns. The insertion cap, the 545 ps aim, the skews and the
interface pairs do not follow the period. Sign-off holds the port registers
within 5% of the period of their mean at every corner, which is 45.4 ps at
908 ps.

We derive the partition budgets from the top's. One set has to work for all
four placements, and it counts from the partition's mean register arrival.
The ingress pins of a partition face the block's ingress pins across the
top's port buffer and a channel of at most 10 um, so they keep the block's
400 ps plus 20 ps for inputs and 30 ps for outputs. The top derates its own
clock path to the partition's ``clk`` pin by 5%, which the partition never
sees, and it centres the partition's flops on its target only to within
10 ps. Both come off every ingress budget. The constraints take that clock
path as 310 ps at SS and 190 ps at FF, so each ingress pin has 26 ps
(16 + 10) less for setup and for hold at SS, and 20 ps (10 + 10) less at FF.
The spine interfaces are registered on both sides. The cycle less the setup
uncertainty (878 ps at 908 ps) is split between the partition, from its mean
clock arrival to an output pin or from an input pin to its capture register,
and the outside, which holds the wire across the spine, the spine's logic and
the spine register's clock-to-output or setup. We derive the split from the
delays measured flat on the release 1.3 layouts timed at 909 ps, which add
up to well under the window, and share the room left over evenly between the
two sides. At 908 ps each outside budget gave up the picosecond by which the
window shrank.

.. table:: Spine interface split at 908 ps (ps, worst over the four copies)

   ================================================= ========== ========== ========== ==========
   Direction                                         Measured   Measured   Budget     Budget
                                                     inside     outside    inside     outside
   ================================================= ========== ========== ========== ==========
   outputs (``rd_data``, ``buf_wr``, ``ing_accept``) 287        291        439        439
   inputs (``rd_en``, ``port_enable``)               225        441        329        549
   ================================================= ========== ========== ========== ==========

The largest inside figure of the outputs is a read-data register to its pin,
and the largest outside figure an accept pulse across the spine. Of the
inputs, a read enable takes the most inside and a port enable, whose spine
register sits near the register file, the most outside.

Hold on those interfaces is budgeted as follows. The worst case at the
capture end is OCV on the unshared clock path, the pair skew (20 ps) and the
spine flop's own hold (5 ps). The SRAM clock gates of release 1.3 deepened
the partition's tree by about 25 ps (see Clock distribution), so the
unshared path is about 325 ps at SS and 164 ps at FF, and 5% on each side
gives 33 ps and 17 ps. The 10 ps hold uncertainty comes on top in the
constraints. Both modes take these minimums, because hold does not follow
the period.

Up to release 1.6 these minimums took the capture flop as if it stood at
the partition's pin. Every output of the group reaches its spine flop
through the top's read mux or enable gate and the wire across the spine
edge, and every ingress input comes through the top's port buffer and its
strip wire. On the Release 1.6 run's top (flow extraction, every pin) the
first took at least 33.6 ps at SS and 16.3 ps at FF, and the second at
least 37.0 ps and 17.6 ps. From release 1.7 the minimum budgets count 30 ps
at SS and 15 ps at FF of that delay, so the partition no longer pads its
read-data outputs and ingress registers for delay that the top already has.
The top times these paths with the partition's real timing view, and the
flat run times them whole, so neither side loses a margin. An ingress
minimum that would come out above 0 stays at 0, as the block's own is 0.

.. table:: Partition port budgets (func)

   ======================================= ================ ============================================
   Ports                                   Setup (outside)  Hold (minimum delay outside)
   ======================================= ================ ============================================
   ``ingK_*`` inputs and outputs           446 and 456 ps   0 ps at SS, -5 ps at FF (-26 and -20 ps up
                                           at SS, 440 and   to release 1.6)
                                           450 ps at FF
   ``rd_data``, ``buf_wr``, ``ing_accept`` 440 ps           -28 ps at SS, -27 ps at FF (-58 and -42 ps
                                                            up to release 1.6; output must not change
                                                            until then after the clock)
   ``rd_en``, ``port_enable``              550 ps           +12 ps at SS, -5 ps at FF (the spine's clock
                                                            to output less OCV and pair skew)
   ======================================= ================ ============================================

In ``shift`` every port takes 30% of the 10 ns period, except that the
spine outputs keep the hold budget of each corner and the spine inputs take
-5 ps at both, because hold does not follow the period. A session that
times one corner takes that corner's figures. The budgets rest on the
partition's timing view and the top's clock as the flow estimates it, so
they are estimates until flat timing closes.

Sizing parameter
================

The parameter ``ARB_SLOTS`` of ``xbar_group`` is 4, and the top leaves it
at that. Values from 2 to 4 are acceptable. The value was fixed at the first
synthesis, taking whichever brings a partition closest to 21,000 cells. With
2 slots the required throughput drops to 0.90 cells per port per cycle. At 4
the latency reaches 15 cycles and the credit loop uses all 8 credits (see
Cell path). The cell path above is drawn at 3 slots because the plan was
made there; at 4 every row from the grant on moves one cycle later.

.. table:: Partition cells at first synthesis (SS, before scan and layout)

   ========== ====== =====
   ARB_SLOTS  cells  flops
   ========== ====== =====
   2          16,200 3,990
   3          16,559 4,016
   4          16,779 4,042
   ========== ====== =====

All three stay below the 21,000 of the estimate, because the estimate
included the scan, clock-tree and hold cells that layout adds, so 4 comes
nearest. The top's own logic synthesized to 17,089 cells against its
estimate of 15,000. The run records in ``runs/`` give the figures' sources.

Power
=====

Sign-off measures power at the typical corner on the testbench's
``workload`` run, uniform traffic at full load, with extracted parasitics.
With its SRAM clocks gated, the partition draws 73.0 mW and the core
303.7 mW, of which 292.1 mW are the four partitions, each counted at its own
run's figure (Release 1.3 run). Release 1.2 drew 141.6 mW and 579.4 mW. The
*Kassel-XBAR power baseline* page splits both by group against release 1.2,
generated by ``scripts/power_breakdown.py`` from the whole sign-off runs.
Every SRAM figure rests on the kit's register-file views and the allowance
below, so it is an estimate.

.. table:: Where the power goes (mW, TT, workload)

   ============================================ ========= ========= ========= =========
   Group                                        Partition Partition Core      Core
                                                1.2       1.3       1.2       1.3
   ============================================ ========= ========= ========= =========
   SRAM clock pins, VOQ write and read          21.5      19.7      86.1      78.9
   SRAM clock pins, output buffer write and     86.1      19.7      344.3     78.9
   read
   SRAM data pins and leakage                   3.9       3.9       15.5      15.6
   SRAM allowance of the specification          22.0      22.0      88.0      88.0
   (1.0 mW per 64x64, 1.5 mW per 128x64)
   clock tree and clock gates                   2.6       2.1       12.5      10.1
   registers                                    3.7       3.7       20.3      19.3
   data path, hold cells and the rest           1.9       2.0       12.7      12.9
   all                                          141.6     73.0      579.4     303.7
   ============================================ ========= ========= ========= =========

The core columns hold four partitions and the top's own cells (12.9 mW in
1.2, 11.6 mW in 1.3). The goals of release 1.3 are 80 mW for the partition,
330 mW for the core and 13.0 mW for the top's own cells.

Each clock pin of the kit's register file costs 1.345 pJ per transition,
whatever its enables do, so a pin that toggles every cycle draws 2.69 mW.
The SRAM clock pins therefore take three quarters of the core's power. In
the workload's measuring window each VOQ is written and read in almost
every cycle (0.999 accesses per cycle), but each output buffer in only one
cycle in four (0.248 reads and 0.250 writes), because an output takes one
cell a cycle from four groups. Over the whole run, reset and the paused
start included, the enables are high in 92% and 22 to 24% of the cycles.
In release 1.3 each gated pin rises exactly in its access cycles, 0.917
rising edges per cycle on a VOQ pin and 0.220 to 0.239 on an output buffer
pin over the whole run, where every pin rose 1.000 times per cycle in 1.2.

Levers
------

The estimates below scale the measured groups by the activity of the
workload. The SRAM figures are the clock pins' power times the share of
cycles without an access, and the register figure counts the flops that
load rarely (832 in a partition) at 80% of their clock pin power. None of
them has been built or measured.

.. table:: Power levers, estimated saving per core at full load

   ================================ ============ ===================================================
   Lever                            Saving       Cost and hazards
   ================================ ============ ===================================================
   output buffer SRAM clocks gated  about 258    one clock gate for each of the 32 pins of a
   by their own enables             to 264 mW    partition. The gated clock is tapped earlier in
                                                 the tree than the registers, so its hold at the
                                                 macro's pins must be met by the tap point, not by
                                                 a wall of hold cells. The enable must arrive a
                                                 gate setup ahead of an early clock.
   VOQ SRAM clocks gated            up to 7 mW   as above, for 8 pins of a partition. Little at
                                    (86 mW idle) full load, most of the VOQ clock power when idle.
   register clock gating            about 3 mW   one gate per register group that loads rarely
                                                 (VOQ pointers and counts, buffer pointers).
   a data path that stays still     under 1 mW   hold the crossbar and read-mux inputs when no
   when no cell moves               (9 mW idle)  cell moves. Ceiling is the whole data path.
   smaller clock-tree leaf buffers  about 2 mW   slower leaves move the port registers and pairs.
   fewer hold cells                 under 1 mW   hold cells are 0.2 mW a partition and 0.04 mW at
                                                 the top.
   sizing and threshold voltage     under 0.1 mW leakage is 0.01 mW of standard cells at TT
   ================================ ============ ===================================================

Release 1.3 gates the 40 SRAM clock pins of each partition and the upper
bits of the spine's cell counters (see SRAM clocking and Clock gates).
Sign-off's power run
counts the whole workload run, in which the VOQ enables are high in 92% of
the cycles and the output buffer enables in 22 to 24%, so the estimates
below use those shares.

.. table:: SRAM clock gates, estimated saving (TT, workload)

   ======================== ===== =============== ================
   Gate                     Count Each (mW)       Partition (mW)
   ======================== ===== =============== ================
   VOQ ``wclk``, ``rclk``   8     2.69 x 0.08     1.7
   buffer ``wclk``          16    2.69 x 0.78     33.4
   buffer ``rclk``          16    2.69 x 0.78     33.4
   all                      40                    68.5
   ======================== ===== =============== ================

The gates' own clock pins and the wires to them add a fraction of a
milliwatt, and the 20 tap buffers of release 1.2 go away. The partition
should then draw about 73 mW and the core about 306 mW, against the
goals of 80 mW and 330 mW.

Register gates were judged on the instance power of the first release 1.3
layouts. In a partition, the 832 flops of the VOQ pointers and counts and
the buffer pointers draw 1.010 mW. Gating them would take 96 gates (one per
VOQ and per pointer pair) and save at most about 0.75 mW per partition,
while each gate adds a branch that the tree must balance, and gated
branches are what deepened the partition's tree (see Clock distribution).
They stay on the free clock. At the top, that first layout put the top's
own cells at 13.16 mW against the 13.0 mW goal (12.89 mW in release 1.2),
0.17 mW of the rise in the data path and 0.09 mW in the clock tree. The 32
cell counters are 1,024 flops and draw 1.33 mW. Their upper 896 bits load
in one increment out of sixteen, so gating them saves an estimated 0.8 mW
for 32 gates.

The rules for any clock gate added for power:

- A register's clock gate must open during its synchronous reset, or the
  register keeps its old value through a core reset.
- A gate follows the register's own valid or load enable, never
  PORT_ENABLE. A paused port still takes cells on the credits it has, and
  finishes cells that were already granted or picked.
- An SRAM clock must keep the clocking that the testbench checks (see SRAM
  clocking): exactly one rising edge while ``clk`` is high in every cycle in
  which that side is accessed, none while ``clk`` is low, and at most one in
  a cycle without an access.
- Scan shift runs through every gate, with its test enable held at 1 by
  ``test_mode`` (see Clock gates), and the scan chains stay complete.
- With the gates in the tree, the port registers stay inside 495 to
  595 ps, the block mean at 545 +-10 ps and the interface pairs within
  20 ps.

Verification
============

We write a Python reference model of the cell path before the RTL. It gives
the expected order, latency and throughput, implements the arbiter rule
above cycle by cycle, and runs at ``ARB_SLOTS`` 2, 3 and 4. Its tests
include the overlap rule switched off (a double grant must appear) and the
column hysteresis switched off (the hot spot must starve an input).

The top-level testbench checks itself. It is written from this specification
and the interface document, independently of the RTL, and it compares each
word at egress with a scoreboard per (ingress, egress) pair, because order
is promised only within a pair.

.. table:: Testbench runs

   ======================= ======================================== ====================================
   Run                     Traffic                                  Result
   ======================= ======================================== ====================================
   ``workload``            uniform random destinations, each source ``FIGURE throughput`` in cells per
                           offering a cell each cycle from          port per cycle, at least 0.95, and
                           per-destination queues while it holds    the activity for power
                           credit
   ``latency``             lone cells on each diagonal at each      ``FIGURE latency_cycles``, the
                           rotation phase                           largest, at most 16
   ``permutation``         each ingress port to one egress port     1.0 cells per port per cycle
   ``near_burst``          back-to-back cells from one near group   no word lost
                           to one egress port
   ``hotspot``             all 16 inputs to one output for at       served count per input during the
                           least 2,000 cycles                       hot window, each above 0
   ``port_enable``         every port paused from power-up, then    nothing lost, no grant or pick while
                           PORT_ENABLE bits cleared and set under   paused, a resumed port's first credit
                           traffic                                  within 13 cycles of the write
   ``egress_backpressure`` egress credits held back and returned    at most 16 cells outstanding per
                           late                                     egress port
   ``core_reset``          ``rst_n`` alone in mid-traffic           a cell in the first cycle of
                                                                    ``ingN_ready`` is delivered, one
                                                                    offered while it is low is ignored,
                                                                    PORT_ENABLE keeps its value
   ``axi_reset``           ``axi_rst_n`` alone in mid-traffic and   every port pauses and resumes in
                           during PORT_ENABLE writes                order once enabled, PORT_ENABLE
                                                                    reads 0 in the first ready cycle
   ``joint_reset``         both resets, released together and in    AXI outputs low from time 0,
                           both orders                              registers at their reset values
   ``axi_registers``       register accesses, SLVERR cases, a read  responses and values as in the
                           and a write of one register together     interface document
   ======================= ======================================== ====================================

In every run the bench also follows the free entries and the column of all
64 output buffers from the credits and the buffer reads, as the interface
document places them in time, and fails any grant into a closed column.

Beside the bench, the arbiter is replayed against the model's grants cycle
by cycle, a unit test covers the reset chains, a four-state simulation
checks that no control output is unknown after reset, and a scan shift
simulation passes a pattern through each chain. The four-state run is made
on the RTL and on the laid-out netlists of both levels, in which every flop
starts unknown. The spare flops must stay unknown there and reach no
output, and ``scan_out``, which the chains drive from registers without a
reset, is judged only once the run has drained. The sign-off command runs
the bench on RTL and netlists, coverage, mutants, equivalence, clock-domain
crossings, timing in both modes at both corners and the layout checks. Flat
timing across both levels with extracted parasitics and the clock report of
each flop and SRAM clock pin per instance are project scripts.

RTL freeze
----------

The RTL is frozen at commit 2ade214, the last commit that changed ``rtl/``.
By then the bench passed on the RTL and on the partition's routed netlist,
coverage of lines and branches was above 90%, and the partition outline was
derived from synthesis (120.096 x 144.180 um). From the freeze on, a change
to the RTL needs a reason from a report, a review or a failing test, named
in its commit, and CI runs coverage with the bench and the mutants. The RTL
has changed twice since, at 0b94d3b for the reset value of PORT_ENABLE that
release 1.1 had delivered as an ECO, and at a7c2d0b for STATUS, which
release 1.5 had delivered as a metal-only change.

Releases
--------

PORT_ENABLE resets to 0. The link layers train after a reset, and a port
must not run before firmware has seen its link come up, so every port comes
out of reset paused and firmware enables each one when its link is ready.
Two registers take the reset value, the register's own in the register
file and its ``clk``-domain copy in the spine. The copy is forced to its
reset value during an AXI reset, so changing the register alone would let
every port run until the AXI reset ended. The partition keeps a reset value
of 0xF for its local copy, which it loads from the spine in the first cycle
after a core reset, before any cell can reach its arbiter, so the partition
does not change.

Release 1.0 reset PORT_ENABLE to 0x0000FFFF. Release 1.1 changed the two
reset values as an ECO on the routed top, a patch applied to a copy of the
sources and a script that put a 2-input AND in front of each of the 32
registers in place of fillers, signed off against the base top with its
placement, clock tree and pins frozen (run record *ECO: PORT_ENABLE resets
to 0*). Its build is made again from its release commit, 94d015f, as the
README says. Release 1.1 also closed design review R22 to R27: the tree
aims at 545 ps and the top's ECO stage centres the routed block through the
trunk, the own checks read sign-off's extraction of both levels, and the
testbench gained checks of the SRAM clock pins, of every output buffer read,
of the arbiter's column hysteresis and of a cell sent without a credit.

Release 1.2 holds the change in the sources. The top is built from its RTL
through the whole flow, and the partition, whose sources did not change, is
the layout of release 1.1. The testbench's checks were made ready for power
work (see Power and the testbench notes), and the power of both levels was
measured as the baseline for that work.

Release 1.3 gates every SRAM clock pin by its macro's own enable and the
upper bits of the spine's cell counters by their carry (see Clock gates),
which takes the partition from 141.6 to 73.0 mW and the core from 579.4 to
303.7 mW. The testbench is locked from this release on, so the open items
are listed in ``tb/pending``, and the gate mutants that no functional test
can see are settled by the SRAM activity check and the spine bench's counter
gate check (see the checks page). Release 1.2 is made again from its
release commit, 9bc679f.

Release 1.4 is the 1.1 GHz speed grade, signed off at 909 ps at both levels
with no change of the RTL. Release 1.3 is made again from its release
commit, fc5008f.

Release 1.5 is a new base of the 1.1 GHz grade with spare cells at both
levels (see Spare cells), timed at 908 ps, with the LVT cells that setup
slack allows recovered to RVT and the top's cells sized for power by slack.
On the base's routed top, STATUS was added to the register file by a change
of M1 to M5 and V1 to V4 alone (see Metal-only changes). The base's sources
were the release's, STATUS and its model, interface and testbench changes
were patches to a copy of them, and the layout that was handed over was the
ECO's top on the base partition. Release 1.4 is made again from its release
commit, 0ded8a9.

Release 1.6 holds STATUS in the sources. The five patches of release 1.5
were applied as they stood, so the register file's RTL equals the patched
copy that release 1.5 signed off, and the locked testbench is the patched
bench. The top is built, signed off and handed over from the sources as one
configuration, and every spare cluster is free again. Release 1.5, with its
ECO configuration, patches, gate map and metal-only stage, is made again
from its release commit, e742de4. Release 1.6 also takes back the clock and
hold margins that the 1.5 base gave away. The partition's spare gates stay
off its tree while it is built, both levels trim their leaves by threshold
flavor, every spine register aims at its partner at SS and FF, the trunk's
flavors centre the block, and both levels repair hold to +6 ps (see Clock
distribution and Timing budgets).

Release 1.7 recovers the partition's standard-cell area at its cause and
shrinks the outline to 118.368 x 141.480 um and the die to 305.424 x
290.520 um, with every target of release 1.6 kept (see Partition size, Spine
and die, Area recovery and Timing budgets). No RTL changed. Release 1.6 is
made again from its release commit, 49e90eb.

Release 1.8 changes no layout. In simulation the divider's register updates
ahead of the other ``clk`` registers of its edge (see Register file), and
an unused synchronizer module left the design files. Both levels synthesize
to the netlists of release 1.7 and were signed off again from the sources.
Release 1.7 is made again from its release commit, 323c0e2.
