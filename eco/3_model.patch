diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -136,6 +136,17 @@
 ``.grants``  [15:0]    ``grant_dest``
 ===========  ========  ===================================================================
 
+Register map
+------------
+
+``model/registers.py`` models the AXI4-Lite register map one ``axi_clk``
+edge at a time: the responses, PORT_ENABLE and the ACCESS_ERROR bit of
+STATUS. The caller says which write executes in a cycle and which responses
+are taken by B and R handshakes in it, so the same-edge cases of the
+interface description (a read before a write, a refused response and a
+clear) can be stepped through directly. ``tests/test_registers.py`` checks it
+against the register table.
+
 Tests
 -----
 
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -0,0 +1,71 @@
+"""Register map of the AXI4-Lite port, one axi_clk edge at a time."""
+
+OKAY = 0
+SLVERR = 2
+
+PORT_ENABLE = 0x000
+STATUS = 0x004
+ING_CELLS = 0x100
+EGR_CELLS = 0x200
+PORTS = 16
+
+
+def counter_port(offset, base):
+    word = (offset & 0xFFC) - base
+    if 0 <= word < 4 * PORTS:
+        return word // 4
+    return None
+
+
+class RegisterFile:
+    """PORT_ENABLE and STATUS, with the counters passed in by the caller.
+
+    A read returns the registers as they were before the edge. A write takes effect at the edge
+    at which it executes, and its response is decided there. STATUS bit 0 is set at the edge
+    that ends a cycle with a SLVERR handshake, which wins over a clear at the same edge.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.port_enable = 0
+        self.access_error = 0
+
+    def read(self, offset, ing_cells, egr_cells):
+        word = offset & 0xFFC
+        if word == PORT_ENABLE:
+            return self.port_enable, OKAY
+        if word == STATUS:
+            return self.access_error, OKAY
+        port = counter_port(offset, ING_CELLS)
+        if port is not None:
+            return ing_cells[port], OKAY
+        port = counter_port(offset, EGR_CELLS)
+        if port is not None:
+            return egr_cells[port], OKAY
+        return 0, SLVERR
+
+    def write_response(self, offset):
+        if offset & 0xFFC in (PORT_ENABLE, STATUS):
+            return OKAY
+        return SLVERR
+
+    def edge(self, write=None, handshakes=()):
+        """One edge: `write` is (offset, data, strobe) executing in the cycle, `handshakes` the
+        responses taken by B and R handshakes in the cycle."""
+        clear = False
+        if write is not None:
+            offset, data, strobe = write
+            word = offset & 0xFFC
+            if word == PORT_ENABLE:
+                for lane in range(2):
+                    if strobe >> lane & 1:
+                        mask = 0xFF << 8 * lane
+                        self.port_enable = (self.port_enable & ~mask) | (data & mask)
+            if word == STATUS:
+                clear = bool(strobe & 1 and data & 1)
+        if SLVERR in handshakes:
+            self.access_error = 1
+        elif clear:
+            self.access_error = 0
diff -ruN a/tests/test_registers.py b/tests/test_registers.py
--- a/tests/test_registers.py
+++ b/tests/test_registers.py
@@ -0,0 +1,98 @@
+"""Register map model: responses and the STATUS bit."""
+
+import pathlib
+import sys
+
+import pytest
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
+
+from model.registers import EGR_CELLS, ING_CELLS, OKAY, PORT_ENABLE, SLVERR, STATUS, RegisterFile
+
+COUNTS = list(range(100, 116))
+
+
+def status(registers):
+    value, response = registers.read(STATUS, COUNTS, COUNTS)
+    assert response == OKAY
+    return value
+
+
+def refused_write(registers, offset):
+    response = registers.write_response(offset)
+    registers.edge(write=(offset, 0xFFFFFFFF, 0xF))
+    registers.edge(handshakes=(response,))
+    return response
+
+
+def test_reset_values():
+    registers = RegisterFile()
+    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0, OKAY)
+    assert status(registers) == 0
+
+
+@pytest.mark.parametrize("offset", [0x008, 0x0FC, 0x140, 0x1FC, 0x240, 0x300, 0xFFC])
+def test_refused_read_sets(offset):
+    registers = RegisterFile()
+    value, response = registers.read(offset, COUNTS, COUNTS)
+    assert (value, response) == (0, SLVERR)
+    assert status(registers) == 0
+    registers.edge(handshakes=(response,))
+    assert status(registers) == 1
+
+
+@pytest.mark.parametrize("offset", [0x008, 0x300, ING_CELLS + 0x14, EGR_CELLS + 0x3C])
+def test_refused_write_sets(offset):
+    registers = RegisterFile()
+    assert refused_write(registers, offset) == SLVERR
+    assert status(registers) == 1
+    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0, OKAY)
+
+
+def test_accepted_accesses_leave_it():
+    registers = RegisterFile()
+    for offset in (PORT_ENABLE, STATUS, ING_CELLS, EGR_CELLS + 0x3C):
+        registers.edge(handshakes=(registers.read(offset, COUNTS, COUNTS)[1],))
+    registers.edge(write=(PORT_ENABLE, 0xFFFF, 0x3), handshakes=(registers.write_response(PORT_ENABLE),))
+    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0xFFFF, OKAY)
+    assert status(registers) == 0
+
+
+@pytest.mark.parametrize("data, strobe, after", [(1, 0x1, 0), (0xFFFFFFFF, 0xF, 0), (0xFFFFFFFE, 0xF, 1),
+                                                 (0xFFFFFFFF, 0xE, 1), (1, 0x0, 1)])
+def test_clear(data, strobe, after):
+    registers = RegisterFile()
+    refused_write(registers, 0x008)
+    assert registers.write_response(STATUS) == OKAY
+    registers.edge(write=(STATUS, data, strobe))
+    assert status(registers) == after
+
+
+def test_upper_bits_read_zero():
+    registers = RegisterFile()
+    registers.edge(write=(STATUS, 0xFFFFFFFE, 0xF), handshakes=(SLVERR,))
+    assert status(registers) == 1
+
+
+def test_set_wins_over_clear():
+    registers = RegisterFile()
+    refused_write(registers, 0x008)
+    registers.edge(write=(STATUS, 1, 0x1), handshakes=(SLVERR,))
+    assert status(registers) == 1
+    registers.edge(write=(STATUS, 1, 0x1))
+    assert status(registers) == 0
+
+
+def test_read_sees_value_before_edge():
+    registers = RegisterFile()
+    value, response = registers.read(0x300, COUNTS, COUNTS)
+    before = status(registers)
+    registers.edge(handshakes=(response,))
+    assert (before, status(registers)) == (0, 1)
+
+
+def test_axi_reset_clears():
+    registers = RegisterFile()
+    refused_write(registers, 0x008)
+    registers.reset()
+    assert status(registers) == 0
