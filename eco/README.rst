STATUS register change
======================

Release 1.5 adds a STATUS register at 0x004 of the AXI4-Lite register file.
Its bit 0, ACCESS_ERROR, is set by every response with SLVERR and cleared by
firmware with a write of 1. The change is made as a metal-only ECO on the
routed base top, with spare cells, so the release sources stay as they are.
The specification, interface, model, RTL and testbench changes are kept
here as patches. ``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/``,
``doc/`` and ``tests/`` to ``build/eco/src/``, applies the patches in the
order of their numbers and writes a design file that points at the copy.
A patch must apply exactly, with no fuzz, so a release source that has moved
under a patch stops the build.

.. table:: Patches, in the order they apply

   ========================== =============================================================
   Patch                      Change
   ========================== =============================================================
   ``1_specification.patch``  STATUS and its set, clear and reset rules in the section
                              Register file
   ``2_interface.patch``      the register table row, the clear rule, the section Access
                              errors, STATUS in the reset table and in the first transfer
                              after a reset, and the set and clear that meet at one edge
   ``3_model.patch``          ``model/registers.py``, the register map stepped one
                              ``axi_clk`` edge at a time, and ``tests/test_registers.py``
   ``4_rtl.patch``            ``access_error_q`` in ``rtl/xbar_regfile.sv``, with word 1
                              decoded for reads and writes and answered OKAY
   ``5_testbench.patch``      the top-level bench, its AXI master and README, and the
                              register file's unit bench
   ========================== =============================================================

.. table:: Targets

   ======================== ==============================================================
   Target                   What it runs
   ======================== ==============================================================
   ``eco-sources``          the patched copy in ``build/eco/src/``
   ``bench-xbar_core_eco``  every run of the patched bench through sign-off, with
                            ``signoff/xbar_core_eco.toml``
   ``test-spine-eco``       the spine's unit benches on the patched copy
   ``test-model-eco``       the model's tests on the patched copy
   ``eq-eco-map``           the gate map below applied to a routed top
                            (``ECO_BASE_NETLIST``) and proved equal to the patched RTL
   ======================== ==============================================================

Bench changes
-------------

Every run reads STATUS as 0 right after power-up. ``axi_registers`` checks
that each kind of refusal (a read of an unmapped offset, a write to one, a
write to a counter) sets the bit, that only a write of 1 with
``axi_wstrb[0]`` clears it, and that STATUS reads and writes get OKAY. The
AXI master gained ``write_beside_read``, which presents a write and a read of
another register together, so that a refused read's R handshake falls in the
cycle in which a clear executes. STATUS must read 1 after that. A set bit
must survive a core reset, read 0 after an AXI reset in mid-traffic (also in
the first cycle after it) and after both resets together, and a refused
write in the first cycle after an AXI reset must set it. The unit bench of
the register file adds the same-edge case on the write side (a clear held
behind a refused write executes in the cycle of that write's B handshake)
and checks that the bit is set by the handshake, not while BVALID waits. The
patched ``tb/README.rst`` gives the details.

Gate map
--------

``eco/status_map.csv`` gives the change as gates on the routed top. The ECO
stage reads it and puts each gate on a spare cell of the clusters next to
the register file. A row is one of the following:

* a tap, which is a net of the base named by the pin that drives it
  (``cell:INSTANCE/PIN``, ``register:NAME/PIN``), by an input port after its
  port buffer (``port:``) or by the net into an output port's buffer
  (``output:``), with the function that the net must have,
* a new cell, named by its output net, with its kind and inputs,
* a cut, which moves a pin of the base to a new net,
* the cluster's clock gate, whose enable is re-tied high.

Taps are taken from register outputs, port buffers and synthesis cells,
whose names layout keeps. Each tap's function is checked on the netlist by
``scripts/eco_map.py``, which evaluates the tap's cone back to registers and
ports over every input combination. The map relies on five internal nets of
synthesis, and the check proves each of them. The names below are those of
the release 1.5 base. After a new synthesis of the top, ``scripts/eco_map.py
--find`` names the nets that now have each failing tap's function, and the
cut of the write decode states the function of the net that its pin leaves,
so a renamed cell cannot take the cut.

============================== =========================== ============================================
Tap                            Driver                      Function
============================== =========================== ============================================
``write_execute``              ``_23174_/Y``               ``aw_held_q & w_held_q & (!bvalid_q |
                                                           output_enable & axi_bready)``
``write_word_high_zero``       ``_23175_/Y``               ``write_word_q[9:6] == 0``
``write_word_middle_zero``     ``_23176_/Y``               ``write_word_q[5:2] == 0``
``ar_accept_n``                ``_22577_/Y``               ``!(axi_arvalid & output_enable & !rvalid_q)``
``read_word_low_1_n``          ``_22523_/Y``               ``!(axi_araddr[5:2] == 1)``
``read_address_high``          ``_22515_/Y``               ``axi_araddr[6] | [7] | [10] | [11]``
``axi_reset_n``                ``u_clock_reset.``          the synchronized AXI reset (active low)
                               ``u_axi_reset_bypass.``
                               ``u_mux/Y``
============================== =========================== ============================================

The other taps are the QN pins of ``write_word_q[1:0]``,
``write_strobe_q[0]``, ``write_data_q[0]``, the inverters after
``write_error_q`` and ``read_error_q`` that drive ``axi_bresp[1]`` and
``axi_rresp[1]``, the AND gates in front of the ``axi_bvalid`` and
``axi_rvalid`` port buffers, and the port buffers of ``axi_bready``,
``axi_rready``, ``axi_araddr[8]`` and ``axi_araddr[9]``. No net of the base
computes ``b_accept``, ``r_accept`` or the word-1 decode, so the map builds
them.

.. table:: Cells of the change

   ============================ ===== ==================================================== ============================
   Net                          Kind  Inputs                                               Function
   ============================ ===== ==================================================== ============================
   ``write_upper_n``            NAND2 ``write_word_high_zero``, ``write_word_middle_zero``
   ``write_execute_low_n``      NAND2 ``write_execute``, ``write_word_1_n``
   ``write_status_word``        NOR2  ``write_upper_n``, ``write_execute_low_n``           a write of word 0 or 1
                                                                                           executes
   ``lane_0_set``               NOR2  ``write_strobe_0_n``, ``write_data_0_n``
   ``clear_lane_n``             NAND2 ``write_status_word``, ``lane_0_set``
   ``status_hold``              AO22  ``status``, ``clear_lane_n``, ``write_word_0_n``,    ACCESS_ERROR and no clear
                                      ``status``
   ``b_accept``                 AO22  ``bvalid``, ``bready``, low, low
   ``r_accept``                 AO22  ``rvalid``, ``rready``, low, low
   ``status_set``               AO22  ``b_accept``, ``write_error``, ``read_error``,       a SLVERR handshake
                                      ``r_accept``
   ``status_next_n``            NOR2  ``status_set``, ``status_hold``
   ``status_next``              INV   ``status_next_n``
   ``status_d``                 NAND2 ``axi_reset_n``, ``status_next``                     flop D, the inverse of the
                                                                                           next ACCESS_ERROR
   ``status``                   SDFH  D ``status_d``, SE ``scan_en``, SI in the chain,     ACCESS_ERROR
                                      CLK from the cluster's gate
   ``read_status_low``          NOR2  ``ar_accept_n``, ``read_word_low_1_n``
   ``read_address_middle_zero`` NOR2  ``read_address_high``, ``read_address_8``
   ``read_status_n``            NAND2 ``read_status_low``, ``read_address_middle_zero``
   ``read_status``              NOR2  ``read_status_n``, ``read_address_9``                a read of word 1 is accepted
   ``rdata_0``                  AO22  ``read_status``, ``status``, ``rdata_0_next``, high  new D of ``rdata_q[0]``
   ``read_error_d``             AO22  ``read_error_next``, ``read_status_n``,              new D of ``read_error_q``
                                      ``read_error_next``, ``read_address_9``
   ============================ ===== ==================================================== ============================

Three pins of the base move. The inverter ``_34958_`` in front of
``write_error_q`` takes ``write_status_word`` in place of the write decode of
word 0, so a write to word 1 gets OKAY, and ``rdata_q[0]`` and
``read_error_q`` take ``rdata_0`` and ``read_error_d`` on their D pins. Their
old D nets (``rdata_0_next``, ``read_error_next``) stay as they are and feed
the new AO22s.

The spare flop has only QN, so it holds the inverse of ACCESS_ERROR. Its D
is ``!(axi_reset_n & (status_set | status_hold))`` and its QN is the bit
itself, which the read path takes directly. The AXI reset therefore loads a
1 into the flop. The flop keeps its scan input in the chain and takes
``scan_en`` on SE, and its clock comes from the cluster's gate once the
gate's enable is re-tied high. ``b_accept`` and ``r_accept`` use AO22s as
AND gates, with B1 and B2 left on the cluster's tie low.

.. table:: Cells by kind

   ======= ===== =========== ===============
   Kind    Used  Per cluster In four clusters
   ======= ===== =========== ===============
   INV     1     2           8
   BUF     0     2           8
   NAND2   5     2           8
   NOR2    6     2           8
   AO22    6     2           8
   XOR2    0     1           4
   SDFH    1     2           8
   ======= ===== =========== ===============

That is 19 cells, which fit in three of the four clusters, and one clock
gate re-tied. The map assumes AO22 in the clusters and unused inputs tied
low. With AOI22 in their place, ``status_set``, ``status_hold``, ``rdata_0``
and ``read_error_d`` each need an inverter after them, which the remaining
inverters of four clusters cover. The read path gains four gates between
``ar_accept_n`` and the D pin of ``rdata_q[0]``, on paths from the AXI
inputs that the router has to keep short.

``make eq-eco-map ECO_BASE_NETLIST=...`` checks the taps, writes a copy of
the routed netlist with the cells, the cuts and a clock gate with its enable
tied high, and proves the copy equal to the patched RTL with ``scan_en`` held
at 0. In that copy the flop takes the name of the RTL register
(``u_regfile.access_error_q``). How sign-off pairs the spare flop, which
layout named, with the RTL register is still to be settled on the base.
