=============================
Kassel-XBAR integration notes
=============================

Kassel-XBAR reaches the chip as one hard block, ``xbar_core``, of 305.424 x
290.520 um. It contains four placed copies of the hardened partition
``xbar_group`` and the spine between them, and it routes on M1 to M7 with
its power grid on M8 and M9. The chip sees 16 ingress links, 16 egress links,
an AXI4-Lite register port, a clock, two resets, the scan ports and two
supply nets. What the block does at each port is specified in the
*Kassel-XBAR interface* document, and this page covers what the chip has to
provide around it.

Unless a figure says otherwise, it comes from the partition's layout built
from the sources of commit c1af1bf and the top's layout built from the
sources of commit 15de72c (release 1.3), timed at SS (0.63 V, 100 C) with 5%
OCV.

Pins
====

Every signal pin is on the die edge. The table gives the pins by edge, and
the *Kassel-XBAR interface* document, section Ports of xbar_core, lists each
port with its direction, width, clock and reset value. The exact shapes are
in the block's LEF abstract.

.. table:: Pins of xbar_core by edge

   ========== ========================================= ===== ====== =================================
   Edge       Ports                                     Pins  Layers Position (um along the edge)
   ========== ========================================= ===== ====== =================================
   west       ingress ports 0 to 7                      600   M4     14.27 to 276.44, port 0 at the
                                                                     north end
   east       ingress ports 8 to 15                     600   M4     as on the west edge, port 8 at
                                                                     the north end
   north      egress ports 0 to 7                       528   M5, M7 127.69 to 181.45, port 0 at the
                                                                     west end
   south      egress ports 8 to 11                      264   M5, M7 126.06 to 147.66
   south      scan and test (``scan_in``, ``scan_en``,  22    M5, M7 147.73 to 149.58
              ``test_mode``)
   south      AXI4-Lite, ``axi_clk_out``, ``clk``,      110   M5, M7 149.65 to 159.38, ``clk`` at
              ``rst_n``, ``axi_rst_n``                               154.43
   south      ``scan_out``                              20    M5, M7 159.47 to 161.17
   south      egress ports 12 to 15                     264   M5, M7 161.20 to 182.99
   ========== ========================================= ===== ====== =================================

Each ingress port's 75 pins lie level with the partition pins that they
feed, so a port takes between 12 and 24 um of its edge, and its credit and
ready outputs sit beside its inputs. Every ingress pin passes through one
buffer in a strip of rows along the west or east edge on its way to the
partition, and the block's budgets already count that buffer.

The block budgets are 400 ps outside the block for the ingress inputs and
the credit and ready outputs, 450 ps for the egress outputs, 400 ps for the
egress credit inputs and 1.0 ns for the AXI4-Lite ports, all in ``func``. In
``shift`` every port takes 30% of the 10 ns period. The budgets count from
the mean clock arrival at the port registers, to which the link layers'
clocks are balanced (see Clocks).

Clocks
======

The core clock enters at ``clk`` on the south edge and runs at 1.1 GHz (a
period of 909 ps at most, timed at 908 ps from release 1.5) in ``func`` and
at 100 MHz in ``shift``. The base grade of
releases 1.0 to 1.3 runs it at 1.0 GHz. Inside the block, the tree aims at
545 ps at SS from the pin to every flop, with the SRAM clock pins about
50 to 60 ps earlier. On the release 1.7 layouts, on sign-off's extraction,
the flops land at 547.9 ps on average in the spine and at 541.5 to 544.2 ps
in the four copies (544.2 ps over the block), inside the 495 to 595 ps window
in which the link layers' clocks, balanced to 550 ps, meet the port
registers.

.. table:: Clock arrival from the clk pin in func, top's final timing of release 1.7 (ps)

   ========================================= ============== ==============
   Sinks                                     SS             FF
   ========================================= ============== ==============
   spine flops (mean)                        549.0          310.7
   spine flops                               519.0 to 558.6 288.7 to 319.4
   egress port registers                     542.5 to 558.2 304.1 to 317.6
   partition clock pins                      317.1 to 319.2 174.9 to 179.4
   AXI registers                             540.1 to 542.1 267.3 to 270.5
   ========================================= ============== ==============

The table is the top's own final timing on the flow's extraction, with the
partitions as their timing views. A partition's ``clk`` pin is half-way up
its spine edge. The partition's own tree adds about 224 ps on average at SS
behind the top's buffers (139 ps at FF), so the mean of its flops lands at
541.5 to 544.2 ps in the four copies, and every flop and SRAM clock pin
between 480.0 and 557.8 ps. The *Kassel-XBAR clock report* shows every
group of sinks in each copy, and the *xbar_group budgets* page gives the
arrival that the top must keep at the partition's pin.

The AXI clock is ``clk`` divided by 2 in the spine. It is synchronous with
``clk``, and no synchronizer sits between the two domains. The block
forwards it on ``axi_clk_out``, taken from the root of the AXI tree, and the
AXI4-Lite master must be clocked from that pin. The AXI port budgets of
1.0 ns count from ``axi_clk_out`` at the pin, which follows the rising edge
at ``clk`` by 570 to 673 ps at SS and 285 to 334 ps at FF (early and late
arrival, on the top layout of 256247d). In ``shift`` ``axi_clk_out`` carries ``clk`` itself. While both
resets are asserted ``axi_clk_out`` stops low.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and each is synchronized inside the block, so
the chip may assert and release them at any time. In ``func`` each pin
reaches only the reset synchronizers, and the path from the pin is bounded
to 700 ps. A reset of one domain leaves the other running.

Each reset pin must stay low for at least 8 ``clk`` cycles, and at
power-up until ``clk`` has run for 8 cycles, because the plain flops at the
end of each reset chain are not reset themselves. The two pins can be
released together or in either order. After ``rst_n`` rises, every
``ingN_ready`` rises in the same cycle within 8 ``clk`` cycles, and the link
layers, which are reset with ``rst_n``, then start from their initial
credits. After ``axi_rst_n`` rises, the AXI ready outputs rise within 6
``axi_clk`` cycles. The *Kassel-XBAR interface* document, section Resets,
gives each port's behaviour during and after each reset.

In ``test_mode`` both resets come straight from their pins, without the
synchronizers.

Port enables
============

Every port starts paused. PORT_ENABLE (offset 0x000) resets to 0 with
``axi_rst_n``, so after power-up and after every AXI reset alone no port
switches cells until firmware sets its bit. A link layer may still send on
its initial credits while its port is paused, and the core keeps those
cells in the port's VOQs until the port is enabled. Release 1.0 started
with every port enabled, so firmware written for it must add the write
below.

Firmware writes PORT_ENABLE once the AXI ready outputs are up after
``axi_rst_n`` rises, which takes at most 6 ``axi_clk`` cycles, and once it
has seen the links come up. Bit p enables port p, and byte lanes 0 and 1
(``axi_wstrb`` = 0b0011) carry bits 7 to 0 and 15 to 8. To start all 16
ports it writes 0x0000FFFF. Ports can also be started one by one as their
links come up, with each write keeping the bits already set, for example
0x00000005 for ports 0 and 2 and then 0x00000007 when port 1 follows. A
write takes effect within 8 ``clk`` cycles after the edge at which the
write executes, and the port's waiting cells then leave in order.

A core reset alone leaves PORT_ENABLE as it was, so firmware does not write
it again after ``rst_n``. After an AXI reset alone every port is paused
again, also when the reset cut off a write to PORT_ENABLE, and firmware
enables the ports as at power-up.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are 15 M9
straps each, 1.6 um wide, running north to south over the whole height, with
a ``VSS`` and a ``VDD`` strap side by side every 21.6 um. The chip must
connect to every strap, and along its length, because the block's IR
analysis feeds each strap that way, as a bump grid above the block would.
The abstract blocks every layer from M1 to M9 inside the outline, so no chip
wiring can cross the block.

The *Kassel-XBAR specification*, section Power grid, allows a static drop of
3% per rail inside the block. The drops of the two levels add up, so the partition grid gets 1.0% (7 mV at the
nominal 0.70 V) and the top's grid 2.0% (14 mV). Any drop in the chip's
own grid above the M9 straps comes on top of these.

Partitions
==========

The four copies of ``xbar_group`` stand in the corners of the die, 118.368
x 141.480 um each, with the spine of about 60 um between the west and east
pairs. The east pair is the west pair mirrored about the vertical axis, so
each copy has its ingress pins on the block's outer edge.

.. table:: Placement of the partitions (DEF of the release 1.7 top)

   ========== ========== ==================== =========== =======================
   Instance   Ports      Origin (um)          Orientation Corner
   ========== ========== ==================== =========== =======================
   u_group0   0 to 3     (4.320, 146.880)     N           north-west
   u_group1   4 to 7     (4.320, 2.160)       N           south-west
   u_group2   8 to 11    (182.736, 146.880)   FN (MY)     north-east
   u_group3   12 to 15   (182.736, 2.160)     FN (MY)     south-east
   ========== ========== ==================== =========== =======================

The chip integrates the block as a whole and does not need the partition's
views. They are handed over as well, so that the block can be timed and
checked with the partition as a macro, as its own sign-off does.

Test
====

In ``shift`` (``test_mode`` = 1) the block has full scan in 20 chains. Each
chain runs straight from one ``scan_in`` bit to the ``scan_out`` bit of the
same number, with no compression. ``scan_en`` selects shift and capture, and
it is timed as an input in ``shift``. The shift clock is ``clk`` at
100 MHz, and every scan and test port takes 30% of its 10 ns period. In
``func`` both ``test_mode`` and ``scan_en`` must be held at 0. ``test_mode``
is static in either mode.

.. table:: Scan chains

   ======================= ========================== =========================== ==================
   Chains                  ``scan_in``, ``scan_out``  Lengths (flops)             Layout
   ======================= ========================== =========================== ==================
   ``u_group``\ g, chain k bit 4g+k                   1011, 1012, 1011, 1012 for  partition, c1af1bf
                                                      k = 0 to 3, in each copy
   spine, chain k          bit 16+k                   1044, 1045, 1044, 1045      top, release 1.3
   ======================= ========================== =========================== ==================

A whole load takes 1,045 shift cycles, 10.45 us at 100 MHz. The flops of
the spine's clock and reset unit, which include the reset synchronizers,
stand outside the chains.

Constraints and budgets
=======================

The constraints of each level are handed over for both modes. They set
every port budget against the mean clock arrival of the level's registers,
through a procedure (``at_mean_arrival``) that the sign-off command supplies
in ``/opt/signoff/sdc.tcl``. A timer that lacks it needs that procedure, or
the budgets written out as plain input and output delays against the clock.

The partition's port and clock-latency budgets, with the slack that each
interface reaches in each placed copy, are in the generated *xbar_group
budgets* page. Insertion delay, skew and the interface pairs per copy are in
the generated *Kassel-XBAR clock report*, and the hand-off holds the
arrival of every sink.

Hand-off
========

``make handoff`` collects the files into ``build/handoff/`` with a SHA-256
manifest (``manifest.sha256``). It builds only from committed sources and
stops when a layout source has uncommitted changes, when a file is missing,
or when the extracted parasitics or the clock report are older than the
layout they describe.

.. table:: Hand-off files

   ============== ================================== ============================================
   Folder         File                               Content
   ============== ================================== ============================================
   ``xbar_core``  ``xbar_core.lef``                  abstract of the block
   ``xbar_core``  ``xbar_core.gds``                  assembled layout, partitions included
   ``xbar_core``  ``xbar_core.v``                    final netlist, partitions as cells
   ``xbar_core``  ``xbar_core_SS.lib`` (TT, FF)      timing model per corner, partitions included
   ``xbar_core``  ``xbar_core_SS.spef`` (TT, FF)     sign-off's extraction of the top
   ``xbar_core``  ``xbar_core.func.sdc`` (shift)     constraints per mode
   ``xbar_group`` ``xbar_group.lef``                 abstract of the partition
   ``xbar_group`` ``xbar_group.gds``                 layout of the partition
   ``xbar_group`` ``xbar_group_SS.lib`` (TT, FF)     timing model per corner
   ``xbar_group`` ``xbar_group.v``                   final netlist
   ``xbar_group`` ``xbar_group_SS.spef`` (TT, FF)    sign-off's extraction of the partition
   ``xbar_group`` ``xbar_group.func.sdc`` (shift)    constraints per mode
   ``reports``    ``budgets.rst``                    partition budgets and slack per copy
   ``reports``    ``clock_report.rst``               clock report summary
   ``reports``    ``clock_sinks.csv``                arrival of every flop and SRAM clock pin,
                                                     both modes, SS and FF
   ``reports``    ``clock_pairs_func_SS.csv``        both registers of every interface pair,
                  (shift, FF)                        per mode and corner
   ``reports``    ``view_corners.txt``               corner order of both levels' views
   ============== ================================== ============================================

The top that is handed over is built from the sources, and its register
file holds STATUS at 0x004 (*Kassel-XBAR interface*). Release 1.5 handed
over a top on which STATUS had been added by metal and vias alone, with a
report of the changed masks. From release 1.6 STATUS is synthesized with
the rest of the register file, so the hand-off has no masks report. Both
levels hold spare cell clusters for later changes of that kind
(specification, *Spare cells*).

The SPEF files of the three corners are one extraction, because the kit
has a single set of extraction rules. The top's SPEF covers its own wires
only, and each partition copy takes the partition's SPEF by its instance
path.

Estimates
=========

The kit gives the SRAMs a typical view only, which the constraints derate
by 10% at every corner. Every timing figure that passes through an SRAM is
therefore an estimate, and so is the partition's timing model, which
contains those arcs. The SRAMs' share of the IR drop rests on fixed
allowances of 1.0 mW per 64x64 and 1.5 mW per 128x64 SRAM, not on a power
model. The kit's SRAMs have no layout either, so they stay empty cells in
both GDS files and must be replaced before tape-out.

Release 1.7 is signed off at both levels, on the smaller outline and die. The
*Kassel-XBAR switch core* overview, section Status, lists what is still
open.
