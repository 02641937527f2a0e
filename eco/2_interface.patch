diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -270,9 +270,10 @@
 Responses
 ---------
 
-A read of a mapped register and a write to PORT_ENABLE get OKAY (0).
-Accesses to unmapped offsets and writes to the counters get SLVERR (2) and
-change nothing, and a read answered with SLVERR returns 0 as data.
+A read of a mapped register and a write to PORT_ENABLE or STATUS get OKAY
+(0). Accesses to unmapped offsets and writes to the counters get SLVERR (2)
+and change no register but STATUS, and a read answered with SLVERR returns 0
+as data.
 
 Registers
 =========
@@ -284,6 +285,8 @@
    ========== ============ ====== ========== ============= ====================================================
    0x000      PORT_ENABLE  RW     0x00000000 ``axi_rst_n`` bit p set lets port p run, bits 31 to 16 are
                                                            zero and not writable
+   0x004      STATUS       RW1C   0x00000000 ``axi_rst_n`` bit 0 (ACCESS_ERROR) set: a response was given
+                                                           with SLVERR, bits 31 to 1 read as 0
    0x100 + 4p ING_CELLS[p] RO     0          ``rst_n``     number of cells taken at ingress port p, modulo 2^32
    0x200 + 4p EGR_CELLS[p] RO     0          ``rst_n``     number of cells sent at egress port p, modulo 2^32
    ========== ============ ====== ========== ============= ====================================================
@@ -293,6 +296,10 @@
 to 0 and ``axi_wstrb[1]`` bits 15 to 8, and the two upper strobes have no
 effect. A write with no strobe set gets OKAY and changes nothing.
 
+Bit 0 of STATUS is cleared by a write with ``axi_wstrb[0]`` set and
+``axi_wdata[0]`` = 1. Writing 0, or writing with ``axi_wstrb[0]`` clear,
+leaves it, and the other bits and strobes have no effect.
+
 A counter includes a cell no later than 4 ``clk`` cycles after the cell was
 at the ingress pins (ING_CELLS) or the egress pins (EGR_CELLS). A read
 returns the count at its AR handshake edge, so a testbench compares counts
@@ -329,6 +336,27 @@
 else in the register map changed. The link layers train after a reset, and
 a port must not switch cells before firmware has seen its link come up.
 
+Access errors
+-------------
+
+ACCESS_ERROR is set at the edge that ends the cycle of a B handshake with
+``axi_bresp`` = SLVERR or an R handshake with ``axi_rresp`` = SLVERR. A read
+of STATUS therefore sees the error of an earlier access once that access's
+response has been taken, and a read whose AR handshake comes in the cycle
+of that response handshake or before it still sees the old value. A clear
+takes effect at the edge at which the write's ``axi_bvalid`` rises, as any
+other write does.
+
+A response with SLVERR in the cycle in which a clear takes effect leaves
+the bit set. This happens when a refused read's R handshake falls in that
+cycle, or when the clear was held behind a refused write and executes in
+the cycle of that write's B handshake. For example, firmware that reads 1,
+writes 1 to clear and reads 1 again knows that another access was refused
+after its first read.
+
+Release 1.4 and earlier had no STATUS register, and an access to 0x004 got
+SLVERR there.
+
 Resets
 ======
 
@@ -350,6 +378,7 @@
    ``axi_clk_out``                              runs            runs                stopped low
    ING_CELLS, EGR_CELLS                         read 0          keep counting       0
    PORT_ENABLE seen by the datapath             register value  0x00000000          0x00000000
+   STATUS                                       register value  0x00000000          0x00000000
    ============================================ =============== =================== ===========
 
 An AXI reset alone pauses every port, as if every bit of PORT_ENABLE had
@@ -381,8 +410,8 @@
 * After ``axi_rst_n`` rises, ``axi_awready``, ``axi_wready`` and
   ``axi_arready`` rise together within 6 ``axi_clk`` cycles, once the AXI
   registers have seen at least two ``axi_clk`` edges in reset. A request
-  offered in that first cycle is accepted. A read of PORT_ENABLE there
-  returns 0, and a write there takes effect as any other write.
+  offered in that first cycle is accepted. A read of PORT_ENABLE or STATUS
+  there returns 0, and a write there takes effect as any other write.
 * When both pins were low, ``axi_clk_out`` starts again within 4 ``clk``
   cycles after the first of them rises, and the AXI domain leaves reset at
   least 4 ``clk`` cycles after the clock restarts. Each domain then behaves
@@ -430,6 +459,8 @@
    PORT_ENABLE set, cell arriving      A cell at the pins in the cycle in which its port's bit is set,
                                        or in any cycle near it, is taken and leaves in order with its
                                        pair. Whether it waits for the resume or not is free.
+   SLVERR response and STATUS clear    ACCESS_ERROR is set (see Access errors).
+   at one edge
    ``axi_rst_n`` falls during a        The response is dropped. If the write was executed inside the
    PORT_ENABLE write                   block before the AXI reset arrived, its ports may run until the
                                        reset's pause takes effect, 8 ``clk`` cycles after the pin fell.
