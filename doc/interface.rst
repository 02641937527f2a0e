=======================
Kassel-XBAR interface
=======================

From outside, Kassel-XBAR is 16 credit-based ingress links, 16 credit-based
egress links and an AXI4-Lite register port. This document gives what the
core does at those ports and at its registers, and what the partition
``xbar_group`` shows to the spine, so that both can be verified from it.

Timing at the cell ports is counted in ``clk`` cycles. Cycle t is the clock
period in which a signal is at the pin, and the pin is sampled at the rising
edge that ends the cycle. AXI timing is counted in ``axi_clk`` cycles in the
same way. N is a port number from 0 to 15, and S is ``ARB_SLOTS``.

Ports of xbar_core
==================

The reset value is what an output shows while the reset of its domain is
asserted. Data outputs that are not reset are valid only with their valid
bit.

.. table:: Cell ports

   ===================== === ===== ======= ========= ===========================================
   Port                  Dir Width Clock   Reset     Meaning
   ===================== === ===== ======= ========= ===========================================
   ``ingN_valid``        in  1     ``clk``           a cell is offered in this cycle
   ``ingN_dest``         in  4     ``clk``           egress port of the offered cell
   ``ingN_data``         in  64    ``clk``           cell word
   ``ingN_ready``        out 1     ``clk`` 0         the port takes a cell offered in this cycle
   ``ingN_credit_valid`` out 1     ``clk`` 0         one credit is returned in this cycle
   ``ingN_credit_dest``  out 4     ``clk`` not reset destination whose VOQ the credit belongs to
   ``egrN_valid``        out 1     ``clk`` 0         a cell is delivered in this cycle
   ``egrN_data``         out 64    ``clk`` not reset cell word
   ``egrN_credit``       in  1     ``clk``           one egress credit is returned in this cycle
   ===================== === ===== ======= ========= ===========================================

.. table:: AXI4-Lite ports

   =============== === ===== =============== ========= ====================================
   Port            Dir Width Clock           Reset     Meaning
   =============== === ===== =============== ========= ====================================
   ``axi_awvalid`` in  1     ``axi_clk_out``           write address valid
   ``axi_awready`` out 1     ``axi_clk_out`` 0         write address holding register empty
   ``axi_awaddr``  in  12    ``axi_clk_out``           write byte address
   ``axi_wvalid``  in  1     ``axi_clk_out``           write data valid
   ``axi_wready``  out 1     ``axi_clk_out`` 0         write data holding register empty
   ``axi_wdata``   in  32    ``axi_clk_out``           write data
   ``axi_wstrb``   in  4     ``axi_clk_out``           byte lane enables
   ``axi_bvalid``  out 1     ``axi_clk_out`` 0         write response valid
   ``axi_bready``  in  1     ``axi_clk_out``           master takes the write response
   ``axi_bresp``   out 2     ``axi_clk_out`` not reset OKAY (0) or SLVERR (2)
   ``axi_arvalid`` in  1     ``axi_clk_out``           read address valid
   ``axi_arready`` out 1     ``axi_clk_out`` 0         no read response pending
   ``axi_araddr``  in  12    ``axi_clk_out``           read byte address
   ``axi_rvalid``  out 1     ``axi_clk_out`` 0         read response valid
   ``axi_rready``  in  1     ``axi_clk_out``           master takes the read response
   ``axi_rdata``   out 32    ``axi_clk_out`` not reset read data
   ``axi_rresp``   out 2     ``axi_clk_out`` not reset OKAY (0) or SLVERR (2)
   =============== === ===== =============== ========= ====================================

.. table:: Clock, reset and test ports

   =============== === ===== ======= ========== ==============================================
   Port            Dir Width Clock   Reset      Meaning
   =============== === ===== ======= ========== ==============================================
   ``clk``         in  1                        core clock, 1.1 GHz (100 MHz in ``shift``)
   ``axi_clk_out`` out 1             see Resets ``clk`` divided by 2, the AXI master's clock
                                                (``clk`` itself in ``shift``)
   ``rst_n``       in  1     async              core reset, active low
   ``axi_rst_n``   in  1     async              AXI reset, active low
   ``scan_en``     in  1     ``clk``            scan shift enable
   ``test_mode``   in  1     static             test mode: resets from the pins, AXI domain on
                                                ``clk``, clock gates open
   ``scan_in``     in  20    ``clk``            scan chain inputs
   ``scan_out``    out 20    ``clk`` not reset  scan chain outputs
   =============== === ===== ======= ========== ==============================================

Bits ``scan_in[4g+k]`` and ``scan_out[4g+k]`` are chain k of ``u_group``\ g
(g and k from 0 to 3), and bits 16+k are the spine's chain k. In ``func``
``scan_en`` and ``test_mode`` are held at 0.

Ports of xbar_group
===================

A partition's local port K (0 to 3) is global port 4g+K of group g. Each
output is driven by a register, and each input except the clock, reset and
test pins is registered before use.

.. table:: Partition ports

   ============================================ ======= ======== ========= ========================================================
   Port                                         Dir     Width    Reset     Meaning
   ============================================ ======= ======== ========= ========================================================
   ``ingK_valid``, ``ingK_dest``, ``ingK_data`` in      1, 4, 64           as ``ingN_*`` at the top
   ``ingK_ready``, ``ingK_credit_valid``        out     1, 1     0         as ``ingN_*`` at the top
   ``ingK_credit_dest``                         out     4        not reset as ``ingN_credit_dest`` at the top
   ``rd_data``                                  out     1024     not reset bits 64j+63 to 64j hold the last word read from buffer j
   ``rd_en``                                    in      16                 bit j reads one cell from buffer j
   ``buf_wr``                                   out     16       0         bit j pulses once for each cell written to buffer j
   ``ing_accept``                               out     4        0         bit K pulses once for each cell accepted at local port K
   ``port_enable``                              in      4                  PORT_ENABLE bit of global port 4g+K
   ``clk``                                      in      1                  core clock
   ``core_rst_n``                               in      1                  synchronous core reset from the top, active low
   ``scan_en``, ``test_mode``                   in      1, 1               as at the top
   ``scan_in``, ``scan_out``                    in, out 4, 4               the partition's four scan chains
   ============================================ ======= ======== ========= ========================================================

All partition ports are on ``clk``. Their timing against the spine is as
follows, for a signal at the partition pins in cycle t.

.. table:: Partition timing

   ================== ====================================================================
   Signal             Timing
   ================== ====================================================================
   ``ing_accept[K]``  high in cycle t+2 for a cell taken at ``ingK_*`` in cycle t
   ``buf_wr[j]``      high in cycle t, and the cell is in buffer j from the end of cycle t
   ``rd_en[j]``       high in cycle t, and the word is on ``rd_data`` from cycle t+3 until
                      the next read of buffer j
   ``port_enable[K]`` level, used by the arbiter from cycle t+1
   ``core_rst_n``     ``ingK_ready`` is high from cycle t+1, for the first cycle t in which
                      ``core_rst_n`` is high
   ================== ====================================================================

The spine reads buffer j only for cells that ``buf_wr[j]`` has announced,
and a read of an empty buffer fires an assertion in the partition.

Ingress link
============

Each ingress link is credit-based with one credit per cell and a separate
credit count for each of the port's 16 destinations. The rules are:

#. After a core reset, the link layer holds 8 credits for each destination
   of the port, from the first cycle in which ``ingN_ready`` is high.
#. It offers a cell (``ingN_valid`` with ``ingN_dest`` and ``ingN_data``)
   only while ``ingN_ready`` is high and only for a destination for which it
   holds a credit. The cell uses that credit.
#. ``ingN_ready`` is high whenever the core domain is out of reset. It is
   not a flow control signal, since credits do that. The core ignores a
   cell offered while ``ingN_ready`` is low. Such a cell is not stored or
   counted and earns no credit.
#. The core returns a credit with ``ingN_credit_valid`` and
   ``ingN_credit_dest``, at most one per port per cycle. The credit leaves
   in the cycle after the cell's grant, which for a cell without contention
   is between cycle 3 and cycle S+2 after the cell was at the pins.
#. The link layer turns a credit round in two cycles. A credit on the pins
   in cycle t lets it send a cell from cycle t+2 on. The core would also take
   that cell in cycle t+1, because the freed entry is read at the end of
   cycle t, but the throughput figures assume t+2.
#. A cell offered without a credit breaks rule 2. What the core does with
   it is given below.

For example, at S = 3 a single flow from port 0 to egress 5 gets each credit
back at the pins at most 5 cycles after its cell and can reuse it at most 7
cycles after the cell, so 8 credits keep the flow at one cell per cycle. At
S = 4 the loop is 8 cycles and still needs no more credits.

Output buffer room
------------------

Each group keeps the cells for egress port j in its own output buffer of 64
entries. A cell takes its entry in the cycle in which an arbiter stage
matches it, which is 1 to 4 cycles before its credit leaves. The group
matches cells for j only while that buffer's column is open, by the rule
that the specification gives under *Arbiter*. At S = 4 it shows at the
ports as follows.

* The column closes at the end of the first cycle whose matches leave fewer
  than 4 entries free. The cells matched in that cycle keep their entries
  and get their credits, but the group matches no further cell for j until
  reads bring the buffer back to 32 free entries. A buffer therefore never
  holds more than 63 cells.
* The column is open again from the cycle after the read that frees the
  32nd entry. When one port of the group has two or more cells waiting for
  j and no other cell waits in the group, one of them is matched within 4
  cycles of that read, and its credit leaves 1 to 4 cycles after the match.

The match behind each credit can be found from the pins. Let R be the first
cycle after a core reset in which the group's ``ingN_ready`` is high. A
credit for destination j on local port K in cycle n comes from the slot that
entered the first arbiter stage in cycle e = n - 4, whose rotation is
r = (e - R + 1) mod 16. The cell was at offset o = (j - K - r) mod 16 of
that slot and was matched in cycle e + floor(o/4). For example, with R = 100,
a credit for destination 5 on local port 0 in cycle 120 gives e = 116,
r = 1 and o = 4, so the cell was matched in cycle 117. A read of buffer j
counts in the cycle after ``rd_en[j]`` is high at the partition pins. With
matches and reads placed in these cycles, the free entries and the column
of every buffer follow from the pins cycle by cycle, and a match into a
closed column is an error.

Cell sent without a credit
--------------------------

The core does not count the credits that a link layer holds, so it notices
a cell sent without a credit only when the cell's VOQ is full. A cell for a
destination whose VOQ holds 8 cells in the cycle after the cell was on the
pins is dropped. It overwrites no cell and never reaches the arbiter, so no
credit is ever returned for it. It raises no ``ing_accept`` pulse and is not
counted in ING_CELLS. The 8 queued cells are delivered in order and return
their 8 credits, and the port takes its next cell as usual. In RTL
simulation the assertion ``a_voq_overflow`` fires on the dropped cell.

A cell sent without a credit while its VOQ has room is taken like any other
cell, because the core cannot tell it apart. It is stored, counted,
delivered and credited.

Egress link
===========

Each egress link is credit-based with 16 credits per port, which stand for
the downstream buffer.

#. After a core reset, the core holds 16 credits for each egress port.
#. ``egrN_valid`` is high for one cycle for each delivered cell, with the
   word on ``egrN_data``. There is no ready signal, so the downstream must
   take each cell.
#. The downstream returns one credit in each cycle in which ``egrN_credit``
   is high. At any cycle the cells delivered minus the credits returned do
   not exceed 16.
#. A credit at the pins in cycle t can be used by a pick in cycle t+2, and
   the cell that it allows is at the egress pins in cycle t+8 at the
   earliest. A downstream that returns each credit within 8 cycles of its
   cell therefore keeps one cell per cycle flowing.
#. Returning more credits than cells delivered is a protocol error of the
   downstream, and an assertion fires.

Cell order
==========

Cells of one (ingress, egress) pair leave in the order in which they
arrived, because they share one VOQ, one output buffer and one scheduler.
The order between different pairs is free, even when they share an egress
port or a group. For example, if port 0 sends cell A to egress 5 and port 1
then sends cell B to egress 5, B may leave first.

Register interface
==================

The register port is an AXI4-Lite slave with a 12-bit byte address, 32-bit
data and no PROT signals. It is timed on ``axi_clk_out``, and bits 1 to 0 of
both addresses are ignored.

Writes
------

#. AW and W are accepted independently, in either order or together.
   ``axi_awready`` is high while the write address holding register is
   empty, and ``axi_wready`` while the write data holding register is empty.
#. A write executes at the end of the first cycle in which both are held
   and no earlier response is pending or that response is taken. At that
   edge the register takes its new value and both holding registers empty,
   so ``axi_awready`` and ``axi_wready`` are high again from the next cycle,
   and ``axi_bvalid`` is high from the next cycle with this write's
   response. If the later handshake is in cycle t and no response is
   pending, that is cycle t+2.
#. ``axi_bvalid`` and ``axi_bresp`` hold until ``axi_bready``.

A second write can be taken while the first write's response waits. It
executes at the edge of that B handshake, and its response follows in the
next cycle with ``axi_bvalid`` staying high. A further write waits with its
readies low until then.

Reads
-----

#. ``axi_arready`` is high while no read response is pending.
#. After an AR handshake in cycle t, ``axi_rvalid``, ``axi_rdata`` and
   ``axi_rresp`` are presented in cycle t+1 and hold until ``axi_rready``.
#. ``axi_rdata`` is the register's value at the end of cycle t, before any
   write that takes effect at that edge. ``axi_arready`` is high again from
   the cycle after the R handshake.

Responses
---------

A read of a mapped register and a write to PORT_ENABLE or STATUS get OKAY
(0). Accesses to unmapped offsets and writes to the counters get SLVERR (2)
and change no register but STATUS, and a read answered with SLVERR returns 0
as data.

Registers
=========

.. table:: Registers

   ========== ============ ====== ========== ============= ====================================================
   Offset     Name         Access Reset      Reset by      Meaning
   ========== ============ ====== ========== ============= ====================================================
   0x000      PORT_ENABLE  RW     0x00000000 ``axi_rst_n`` bit p set lets port p run, bits 31 to 16 are
                                                           zero and not writable
   0x004      STATUS       RW1C   0x00000000 ``axi_rst_n`` bit 0 (ACCESS_ERROR) set: a response was given
                                                           with SLVERR, bits 31 to 1 read as 0
   0x100 + 4p ING_CELLS[p] RO     0          ``rst_n``     number of cells taken at ingress port p, modulo 2^32
   0x200 + 4p EGR_CELLS[p] RO     0          ``rst_n``     number of cells sent at egress port p, modulo 2^32
   ========== ============ ====== ========== ============= ====================================================

The counters cover p = 0 to 15 (0x100 to 0x13C and 0x200 to 0x23C), and all
other offsets are unmapped. On PORT_ENABLE, ``axi_wstrb[0]`` enables bits 7
to 0 and ``axi_wstrb[1]`` bits 15 to 8, and the two upper strobes have no
effect. A write to PORT_ENABLE with no strobe set gets OKAY and changes
nothing.

Bit 0 of STATUS is cleared by a write with ``axi_wstrb[0]`` set and
``axi_wdata[0]`` = 1. Writing 0, or writing with ``axi_wstrb[0]`` clear,
leaves it, and the other bits and strobes have no effect.

A counter includes a cell no later than 4 ``clk`` cycles after the cell was
at the ingress pins (ING_CELLS) or the egress pins (EGR_CELLS). A read
returns the count held in the cycle of its AR handshake, before any
increment at that edge, so a testbench compares counts after the traffic has
been idle for at least 4 cycles.

Port enable
-----------

When bit p of PORT_ENABLE is clear, port p is paused. Its VOQs get no new
grants and its egress port gets no new picks. A pause takes effect within 8
``clk`` cycles of the edge at which the write executes, and a resume takes
effect within the same time. No cell is lost, as follows:

* A cell already granted completes. It is read from its VOQ, written to its
  output buffer and delivered, and its credit has already been returned.
* A cell already picked for egress port p is delivered.
* Cells in port p's VOQs stay there. ``ingN_ready`` stays high, so the link
  layer can send until its credits for each destination run out.
* Cells for egress port p collect in the four groups' buffers. When a
  buffer runs short of room its column closes, and the VOQs for p then fill,
  while the other destinations go on.

PORT_ENABLE resets to 0, so every port is paused after power-up and after
an AXI reset, and runs only once firmware has set its bit. Until then the
core takes the cells that the link layer sends on its initial credits and
keeps them in the VOQs. When the bit is set they leave in order, and the
first credits return as for any other resume. For example, a port whose
link layer sent 8 cells to each of its 16 destinations while paused holds
128 cells and has no credit left until its bit is set.

Release 1.0 reset PORT_ENABLE to 0x0000FFFF, so every port ran as soon as
its domain left reset. From release 1.1 on it resets to 0, and nothing
else in the register map changed. The link layers train after a reset, and
a port must not switch cells before firmware has seen its link come up.

Access errors
-------------

ACCESS_ERROR is set at the edge that ends the cycle of a B handshake with
``axi_bresp`` = SLVERR or an R handshake with ``axi_rresp`` = SLVERR. A read
of STATUS therefore sees the error of an earlier access once that access's
response has been taken, and a read whose AR handshake comes in the cycle
of that response handshake or before it still sees the old value. A clear
takes effect at the edge at which the write executes.

A response with SLVERR in the cycle in which a clear takes effect leaves
the bit set. This happens when a refused read's R handshake falls in that
cycle, or when the clear was held behind a refused write and executes in
the cycle of that write's B handshake. For example, firmware that reads 1,
writes 1 to clear and reads 1 again knows that another access was refused
after its first read.

Release 1.4 and earlier had no STATUS register, and an access to 0x004 got
SLVERR there.

Resets
======

The two resets are independent, and a reset of one domain leaves the other
running. While a domain is in reset, none of its ports accepts a transfer.
Delays after a reset pin changes count ``clk`` cycles from the cycle in
which the pin changes, so within N cycles means by cycle t+N for a pin that
changes in cycle t.

.. table:: Ports during reset

   ============================================ =============== =================== ===========
   Ports                                        ``rst_n`` alone ``axi_rst_n`` alone Both
   ============================================ =============== =================== ===========
   ``ingN_ready``                               0               normal              0
   ``ingN_credit_valid``                        0               paused              0
   ``ingN_valid``, ``ingN_dest``, ``ingN_data`` ignored         normal              ignored
   ``egrN_valid``                               0               paused              0
   ``egrN_credit``                              ignored         normal              ignored
   AXI ready and valid outputs                  normal          0                   0
   AXI inputs                                   normal          ignored             ignored
   ``axi_clk_out``                              runs            runs                stopped low
   ING_CELLS, EGR_CELLS                         read 0          keep counting       0
   PORT_ENABLE seen by the datapath             register value  0x00000000          0x00000000
   STATUS                                       register value  0x00000000          0x00000000
   ============================================ =============== =================== ===========

An AXI reset alone pauses every port, as if every bit of PORT_ENABLE had
been cleared, because the core's copy of PORT_ENABLE is held at 0 while the
AXI reset is asserted. The pause takes effect within 8 ``clk`` cycles after
``axi_rst_n`` falls. Cells already granted or picked complete, ingress keeps
taking cells while the link layer holds credits, and the rest wait in the
VOQs and buffers until firmware sets the bits again. This also holds while
the AXI clock is stopped and the register itself has not been reset yet.

A core reset alone leaves PORT_ENABLE as it was. A port that was paused
stays paused after ``rst_n`` rises, and an enabled port runs again without
a new write.

A core reset takes effect within 4 ``clk`` cycles after ``rst_n`` falls.
Cells accepted before that are lost with the rest of the core's state, and
the link layers, which reset with ``rst_n``, start again from their initial
credits. The AXI ready and valid outputs fall as soon as ``axi_rst_n``
falls, with no clock needed, and a transfer that the master has not
completed by then is dropped. ``axi_clk_out`` stops low within 4 ``clk``
cycles after both pins are low.

The first transfer after a reset in ``func`` is as follows:

* After ``rst_n`` rises, ``ingN_ready`` rises on all 16 ports in the same
  cycle, within 8 ``clk`` cycles. A cell offered in that first cycle is
  taken. The link layer then holds 8 credits per destination, and the core
  16 credits per egress port.
* After ``axi_rst_n`` rises, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` rise together within 6 ``axi_clk`` cycles, once the AXI
  registers have seen at least two ``axi_clk`` edges in reset. A request
  offered in that first cycle is accepted. A read of PORT_ENABLE or STATUS
  there returns 0, and a write there takes effect as any other write.
* When both pins were low, ``axi_clk_out`` starts again 5 ``clk`` cycles
  after the first of them rises, and the AXI domain leaves reset at
  least 4 ``clk`` cycles after the clock restarts. Each domain then behaves
  as above, whether the pins rise together or in either order.

Each reset pin must stay low for at least 8 ``clk`` cycles, and at
power-up until ``clk`` has run for 8 cycles. The plain flops at the end of
each reset chain have no reset of their own and start at random, so a
shorter pulse can leave a domain with part of its state unreset.

In ``test_mode`` both resets come straight from their pins.

Where requests meet
===================

.. table:: Requests that meet on one resource

   =================================== =================================================================
   Case                                Outcome
   =================================== =================================================================
   Two arbiter stages, one VOQ         The VOQ is granted no more times than it holds ungranted cells,
                                       and the older stage goes first. No phantom cell or extra credit
                                       can appear.
   Several stages, one output buffer   A stage matches column j only while its column is open, which needs
                                       at least S free entries, so the buffer cannot overflow. The matches
                                       of the cycle that leaves fewer than S free stand, and the column
                                       then stays closed until 32 are free (see Output buffer room).
   Inputs of a group, one output       At most one cell per cycle is written to an output buffer. The
                                       groups do not conflict, and the scheduler picks one group per
                                       cycle.
   Ingress credit and new cell         Both happen in the same cycle, for the same or different
                                       destinations. A port can take a cell and return a credit in
                                       each cycle.
   Egress credit and pick              In the same cycle the counter gains one and loses one, so it is
                                       unchanged.
   SRAM read and write, one address    Never at the same edge. A freed entry is read at least two
                                       cycles before it can be written again.
   AXI read and write, one register    The read returns the value from before the write. A read sees a
                                       write only if its AR handshake comes after the edge at which the
                                       write executes.
   Two AXI writes pending              The second is taken while the first's response waits and executes
                                       at the edge of the first's B handshake, with ``axi_bvalid`` staying
                                       high for its response. A third waits with its readies low until
                                       then.
   PORT_ENABLE change, cells in flight Granted and picked cells complete and nothing is lost, as given
                                       under Port enable.
   PORT_ENABLE set, cell arriving      A cell at the pins in the cycle in which its port's bit is set,
                                       or in any cycle near it, is taken and leaves in order with its
                                       pair. Whether it waits for the resume or not is free.
   SLVERR response and STATUS clear    ACCESS_ERROR is set (see Access errors).
   at one edge
   ``axi_rst_n`` falls during a        The response is dropped. If the write was executed inside the
   PORT_ENABLE write                   block before the AXI reset arrived, its ports may run until the
                                       reset's pause takes effect, 8 ``clk`` cycles after the pin fell.
                                       After the reset PORT_ENABLE reads 0 either way.
   =================================== =================================================================
