"""Register map of the AXI4-Lite port, one axi_clk edge at a time."""

OKAY = 0
SLVERR = 2

PORT_ENABLE = 0x000
STATUS = 0x004
ING_CELLS = 0x100
EGR_CELLS = 0x200
PORTS = 16


def counter_port(offset, base):
    word = (offset & 0xFFC) - base
    if 0 <= word < 4 * PORTS:
        return word // 4
    return None


class RegisterFile:
    """PORT_ENABLE and STATUS, with the counters passed in by the caller.

    A read returns the registers as they were before the edge. A write takes effect at the edge
    at which it executes, and its response is decided there. STATUS bit 0 is set at the edge
    that ends a cycle with a SLVERR handshake, which wins over a clear at the same edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.port_enable = 0
        self.access_error = 0

    def read(self, offset, ing_cells, egr_cells):
        word = offset & 0xFFC
        if word == PORT_ENABLE:
            return self.port_enable, OKAY
        if word == STATUS:
            return self.access_error, OKAY
        port = counter_port(offset, ING_CELLS)
        if port is not None:
            return ing_cells[port], OKAY
        port = counter_port(offset, EGR_CELLS)
        if port is not None:
            return egr_cells[port], OKAY
        return 0, SLVERR

    def write_response(self, offset):
        if offset & 0xFFC in (PORT_ENABLE, STATUS):
            return OKAY
        return SLVERR

    def edge(self, write=None, handshakes=()):
        """One edge: `write` is (offset, data, strobe) executing in the cycle, `handshakes` the
        responses taken by B and R handshakes in the cycle."""
        clear = False
        if write is not None:
            offset, data, strobe = write
            word = offset & 0xFFC
            if word == PORT_ENABLE:
                for lane in range(2):
                    if strobe >> lane & 1:
                        mask = 0xFF << 8 * lane
                        self.port_enable = (self.port_enable & ~mask) | (data & mask)
            if word == STATUS:
                clear = bool(strobe & 1 and data & 1)
        if SLVERR in handshakes:
            self.access_error = 1
        elif clear:
            self.access_error = 0
