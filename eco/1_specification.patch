diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -287,9 +287,9 @@
 Register file
 -------------
 
-The register file runs on ``axi_clk``. It holds PORT_ENABLE and reads the
-cell counters across the ``clk`` to ``axi_clk`` boundary. That boundary
-needs no synchronizer because ``axi_clk`` is divided from ``clk`` and each
+The register file runs on ``axi_clk``. It holds PORT_ENABLE and STATUS and
+reads the cell counters across the ``clk`` to ``axi_clk`` boundary. That
+boundary needs no synchronizer because ``axi_clk`` is divided from ``clk`` and each
 ``axi_clk`` edge is a ``clk`` edge, so both directions are timed as ordinary
 paths. The schedulers and partitions use a ``clk``-domain copy of
 PORT_ENABLE, which is held at its reset value while the AXI reset is
@@ -305,6 +305,17 @@
 the VOQs. A core reset alone does not touch PORT_ENABLE, so the ports keep
 the state that firmware last wrote.
 
+STATUS, from release 1.5, tells firmware that the register port refused an
+access, which it cannot see once the response has gone. Its bit 0,
+ACCESS_ERROR, is set when the port gives a response with SLVERR, at the
+edge that ends the cycle of that B or R handshake. A write of 1 to bit 0
+with ``axi_wstrb[0]`` set clears it at the edge at which the write takes
+effect. When a refused response and a clear fall on one edge, the bit is
+set, so that an error that firmware has not yet read is never lost. Like
+PORT_ENABLE, STATUS is reset by the AXI reset and kept through a core
+reset. The register is one flop and 18 gates, which the ECO on the routed
+top takes from the spare cells next to the register file.
+
 Memories
 ========
 
