"""Cycle model of the Kassel-XBAR cell path, from ingress pins to egress pins."""

import collections

PORTS = 16
GROUPS = 4
GROUP_PORTS = 4
DIAGONALS = 16
VOQ_DEPTH = 8
BUFFER_DEPTH = 64
REOPEN_LEVEL = 32
EGRESS_CREDITS = 16

# pipeline delays in cycles
VOQ_READ_DELAY = 1
BUFFER_WRITE_DELAY = 3
EGRESS_DELAY = 6
UPSTREAM_CREDIT_TURNAROUND = 2


class ModelError(AssertionError):
    pass


def window_width(slots):
    return -(-DIAGONALS // slots)


def stage_diagonals(slots, stage, rotation):
    width = window_width(slots)
    start = (rotation - (stage - 1)) % DIAGONALS
    offsets = range((stage - 1) * width, min(stage * width, DIAGONALS))
    return [(start + offset) % DIAGONALS for offset in offsets]


def is_near(group, egress):
    if egress < 8:
        return group in (0, 2)
    return group in (1, 3)


class Arbiter:
    """Wrapped-wavefront arbiter of one input group, one call of step() per cycle."""

    def __init__(self, slots, hysteresis=True, overlap_rule=True, strict=True):
        if slots not in (2, 3, 4):
            raise ValueError(f"ARB_SLOTS {slots} is outside 2..4")
        self.slots = slots
        self.hysteresis = hysteresis
        self.overlap_rule = overlap_rule
        self.strict = strict
        self.rotation = 0
        self.ungranted = [[0] * PORTS for _ in range(GROUP_PORTS)]
        self.pending = 0
        self.free = [BUFFER_DEPTH] * PORTS
        self.column_open = [True] * PORTS
        self.underflows = 0

        # every stage holds a live, empty slot after reset
        self.stages = [self._empty_slot() for _ in range(slots)]

        # windows and older-stage counts for every rotation value
        self.plan = []
        for rotation in range(DIAGONALS):
            held = [stage_diagonals(slots, stage, rotation) for stage in range(1, slots + 1)]
            per_stage = []
            for index in range(slots):
                entries = []
                for diagonal in held[index]:
                    older = sum(1 for other in range(index + 1, slots) if diagonal in held[other])
                    entries.append((diagonal, older if overlap_rule else 0))
                per_stage.append(entries)
            self.plan.append(per_stage)

    @staticmethod
    def _empty_slot():
        return {"rows": 0, "columns": 0, "dest": [None] * GROUP_PORTS}

    def requestable(self, column):
        if self.hysteresis:
            return self.column_open[column] and self.free[column] >= self.slots
        return self.free[column] >= self.slots

    def step(self, port_enable, buffer_read, arrivals):
        """Advance one cycle. The enables and reads are bit masks, and arrivals and the
        returned grants hold a destination or None for each of the four ports."""
        slots = self.slots
        column_grants = [0] * PORTS
        pair_grants = []

        # grant search, oldest stage first
        if self.pending or not self.strict:
            open_columns = [self.requestable(column) for column in range(PORTS)]
            plan = self.plan[self.rotation]
            for index in range(slots - 1, -1, -1):
                slot = self.stages[index]
                for diagonal, older in plan[index]:
                    for row in range(GROUP_PORTS):
                        if slot["rows"] >> row & 1:
                            continue
                        if not port_enable >> row & 1:
                            continue
                        column = (row + diagonal) % PORTS
                        if slot["columns"] >> column & 1:
                            continue
                        if not open_columns[column]:
                            continue
                        if self.ungranted[row][column] <= older:
                            continue
                        slot["rows"] |= 1 << row
                        slot["columns"] |= 1 << column
                        slot["dest"][row] = column
                        column_grants[column] += 1
                        pair_grants.append((row, column))

        output = self.stages[slots - 1]["dest"]

        # ungranted counts
        for row, column in pair_grants:
            self.ungranted[row][column] -= 1
            self.pending -= 1
            if self.ungranted[row][column] < 0:
                self.underflows += 1
                if self.strict:
                    raise ModelError(f"ungranted count underflow at VOQ ({row}, {column})")
        for row, dest in enumerate(arrivals):
            if dest is not None:
                self.ungranted[row][dest] += 1
                self.pending += 1

        # occupancy loop
        for column in range(PORTS):
            free = self.free[column] - column_grants[column] + (buffer_read >> column & 1)
            if free < 0 or free > BUFFER_DEPTH:
                raise ModelError(f"free count of column {column} out of range: {free}")
            self.free[column] = free
            self.column_open[column] = free >= REOPEN_LEVEL or (self.column_open[column] and free >= slots)

        # advance the pipeline
        self.stages = [self._empty_slot()] + self.stages[:-1]
        self.rotation = (self.rotation + 1) % DIAGONALS
        return list(output)


class Cell:
    __slots__ = ("source", "dest", "seq", "created", "sent", "granted", "delivered", "phantom")

    def __init__(self, source, dest, seq, created, phantom=False):
        self.source = source
        self.dest = dest
        self.seq = seq
        self.created = created
        self.sent = None
        self.granted = None
        self.delivered = None
        self.phantom = phantom

    @property
    def latency(self):
        return self.delivered - self.sent


class LinkSource:
    """Upstream link layers of the 16 ingress ports, with their per-destination queues."""

    def __init__(self, strict=True):
        self.strict = strict
        self.credits = [[VOQ_DEPTH] * PORTS for _ in range(PORTS)]
        self.returns = collections.defaultdict(list)
        self.queues = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.pointer = [0] * PORTS
        self.next_seq = [[0] * PORTS for _ in range(PORTS)]
        self.max_credits = VOQ_DEPTH
        self.queued = 0

    def enqueue(self, port, dest, cycle):
        cell = Cell(port, dest, self.next_seq[port][dest], cycle)
        self.next_seq[port][dest] += 1
        self.queues[port][dest].append(cell)
        self.queued += 1

    def credit(self, port, dest, cycle):
        # credit at the pins in this cycle, usable two cycles later
        self.returns[cycle + UPSTREAM_CREDIT_TURNAROUND].append((port, dest))

    def collect(self, cycle):
        for port, dest in self.returns.pop(cycle, ()):
            self.credits[port][dest] += 1
            count = self.credits[port][dest]
            self.max_credits = max(self.max_credits, count)
            if count > VOQ_DEPTH and self.strict:
                raise ModelError(f"port {port} holds {count} credits for destination {dest}")

    def send(self, port, cycle):
        if not self.queued:
            return None
        queues = self.queues[port]
        credits = self.credits[port]
        start = self.pointer[port]
        for step in range(PORTS):
            dest = (start + step) % PORTS
            if queues[dest] and credits[dest] > 0:
                credits[dest] -= 1
                cell = queues[dest].popleft()
                self.queued -= 1
                cell.sent = cycle
                self.pointer[port] = (dest + 1) % PORTS
                return cell
        return None


class Simulation:
    """Whole core with its upstream link layers and egress sinks."""

    def __init__(self, workload, slots=3, hysteresis=True, overlap_rule=True, sink_delay=2,
                 strict=True, trace_group=None):
        self.workload = workload
        self.slots = slots
        self.sink_delay = sink_delay
        self.strict = strict
        self.cycle = 0
        self.feeding = True
        self.source = LinkSource(strict)
        self.arbiters = [Arbiter(slots, hysteresis, overlap_rule, strict) for _ in range(GROUPS)]

        # ingress state
        self.voq = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.voq_writes = collections.defaultdict(list)
        self.voq_reads = collections.defaultdict(list)

        # output buffers and spine
        self.buffers = [[collections.deque() for _ in range(PORTS)] for _ in range(GROUPS)]
        self.buffer_writes = collections.defaultdict(list)
        self.buffer_reads = [collections.defaultdict(int) for _ in range(GROUPS)]
        self.mirror = [[0] * GROUPS for _ in range(PORTS)]
        self.round_robin = [0] * PORTS
        self.egress_credits = [EGRESS_CREDITS] * PORTS
        self.egress_out = collections.defaultdict(list)
        self.egress_returns = collections.defaultdict(list)

        # results
        self.delivered = []
        self.expected_seq = [[0] * PORTS for _ in range(PORTS)]
        self.sent_count = 0
        self.phantoms = 0
        self.in_flight = 0
        self.trace_group = trace_group
        self.trace = []

    def _phantom(self, port, dest):
        self.phantoms += 1
        if self.strict:
            raise ModelError(f"VOQ ({port}, {dest}) read while empty")
        return Cell(port, dest, -1, self.cycle, phantom=True)

    def step(self):
        cycle = self.cycle
        workload = self.workload
        enable = workload.port_enable(cycle)

        # upstream link layers
        self.source.collect(cycle)
        if self.feeding:
            for port, dest in workload.new_cells(cycle):
                self.source.enqueue(port, dest, cycle)
            if self.source.queued:
                for port in range(PORTS):
                    cell = self.source.send(port, cycle)
                    if cell is not None:
                        self.voq_writes[cycle + 1].append(cell)
                        self.sent_count += 1
                        self.in_flight += 1

        # arbiters
        writes = self.voq_writes.pop(cycle, ())
        arrivals = [[None] * GROUP_PORTS for _ in range(GROUPS)]
        for cell in writes:
            arrivals[cell.source // GROUP_PORTS][cell.source % GROUP_PORTS] = cell.dest
        for group, arbiter in enumerate(self.arbiters):
            group_enable = enable >> (GROUP_PORTS * group) & 0xF
            buffer_read = self.buffer_reads[group].pop(cycle, 0)
            grants = arbiter.step(group_enable, buffer_read, arrivals[group])
            for row, dest in enumerate(grants):
                if dest is not None:
                    self.voq_reads[cycle + VOQ_READ_DELAY].append((group * GROUP_PORTS + row, dest))
            if group == self.trace_group:
                self.trace.append((group_enable, buffer_read, arrivals[group], grants))

        # VOQ reads, credit return and crossbar
        for port, dest in self.voq_reads.pop(cycle, ()):
            queue = self.voq[port][dest]
            cell = queue.popleft() if queue else self._phantom(port, dest)
            cell.granted = cycle - VOQ_READ_DELAY
            self.source.credit(port, dest, cycle)
            write_cycle = cycle + BUFFER_WRITE_DELAY - VOQ_READ_DELAY
            self.buffer_writes[write_cycle].append((port // GROUP_PORTS, dest, cell))

        # spine schedulers
        for egress in range(PORTS):
            if not enable >> egress & 1 or self.egress_credits[egress] == 0:
                continue
            mirror = self.mirror[egress]
            start = self.round_robin[egress]
            for step in range(GROUPS):
                group = (start + step) % GROUPS
                if mirror[group]:
                    break
            else:
                continue
            mirror[group] -= 1
            self.egress_credits[egress] -= 1
            self.round_robin[egress] = (group + 1) % GROUPS
            cell = self.buffers[group][egress].popleft()
            self.egress_out[cycle + EGRESS_DELAY].append((egress, cell))
            read_cycle = cycle + (2 if is_near(group, egress) else 1)
            self.buffer_reads[group][read_cycle] |= 1 << egress

        # end of cycle: output buffer writes and buf_wr into the mirrors
        for group, egress, cell in self.buffer_writes.pop(cycle, ()):
            buffer = self.buffers[group][egress]
            buffer.append(cell)
            if len(buffer) > BUFFER_DEPTH:
                raise ModelError(f"output buffer {egress} of group {group} overflows")
            self.mirror[egress][group] += 1

        # end of cycle: VOQ writes
        for cell in writes:
            queue = self.voq[cell.source][cell.dest]
            queue.append(cell)
            if len(queue) > VOQ_DEPTH:
                raise ModelError(f"VOQ ({cell.source}, {cell.dest}) overflows")

        # egress pins and sink credits
        for egress, cell in self.egress_out.pop(cycle, ()):
            self._deliver(egress, cell, cycle)
            self.egress_returns[cycle + self.sink_delay + 1].append(egress)
        for egress in self.egress_returns.pop(cycle, ()):
            self.egress_credits[egress] += 1
            if self.egress_credits[egress] > EGRESS_CREDITS:
                raise ModelError(f"egress {egress} credit counter above {EGRESS_CREDITS}")

        self.cycle += 1

    def _deliver(self, egress, cell, cycle):
        if cell.phantom:
            return
        if cell.dest != egress:
            raise ModelError(f"cell for egress {cell.dest} left on egress {egress}")
        expected = self.expected_seq[cell.source][egress]
        if cell.seq != expected:
            raise ModelError(f"pair ({cell.source}, {egress}) out of order: "
                             f"sequence {cell.seq}, expected {expected}")
        self.expected_seq[cell.source][egress] = expected + 1
        cell.delivered = cycle
        self.in_flight -= 1
        self.delivered.append(cell)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=4000):
        """Stop the sources and run until every sent cell has left. Returns the cycles taken."""
        self.feeding = False
        start = self.cycle
        while self.in_flight:
            if self.cycle - start >= limit:
                raise ModelError(f"{self.in_flight} cells still inside after {limit} cycles of drain")
            self.step()
        return self.cycle - start
