from collections import deque
from dataclasses import dataclass, field, replace

# SIZES
LANES = 6
JOB_CREDITS = 12
QUEUE_DEPTH = 32
EGRESS_LATENCY = 3
FLAG_LAG = 2
RESET_CYCLES = 8
INIT_CYCLES = 256
RSP_DEPTH = 4

SLICES = 4
SLICE_PORTS = 64
BANKS = 8
GROUPS = 4096
ROW_BITS = 256
TABLE_WRITE_DATA_BEATS = 4
COUNTER_BITS = 48

# LAYOUT REVISIONS
TOP_REVISION = 0
SLICE_REVISION = 0

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
COUNTER_MASK = (1 << COUNTER_BITS) - 1

# OPCODES
OP_JOB = 0x1
OP_TABLE_WRITE = 0x2
OP_TABLE_READ = 0x3
OP_REG_WRITE = 0x4
OP_REG_READ = 0x5

# REGISTER TARGETS
TARGET_TOP = 0
TARGET_LAST = 4     # targets above it map nowhere
TARGETS = 8

# TOP REGISTERS
TOP_JOBS_LO = 0x00
TOP_JOBS_HI = 0x01
TOP_COPIES_LO = 0x02
TOP_COPIES_HI = 0x03
TOP_DROP_BEATS_LO = 0x04
TOP_DROP_BEATS_HI = 0x05
TOP_DROP_PKTS_LO = 0x06
TOP_DROP_PKTS_HI = 0x07
TOP_CONFIG = 0x08
TOP_CREDITS = 0x09

# SLICE REGISTERS
SLICE_COPIES_LO = 0x00
SLICE_COPIES_HI = 0x01
SLICE_PULLS_LO = 0x02
SLICE_PULLS_HI = 0x03
SLICE_EMPTY_LO = 0x04
SLICE_EMPTY_HI = 0x05
SLICE_CONFIG = 0x08
SLICE_OCC_BASE = 0x40

# bits that every register read fixes, whatever the state
LOW_WORD_FORMAT = MASK64 & ~MASK32
HIGH_WORD_FORMAT = MASK64 & ~0xFFFF
CREDITS_FORMAT = MASK64 & ~0xFFFF
OCC_FORMAT = MASK64 & ~0x3F


# PACKETS

@dataclass(frozen=True)
class Job:
    group: int
    desc: int


@dataclass(frozen=True)
class TableWrite:
    group: int
    row: int


@dataclass(frozen=True)
class TableRead:
    group: int


@dataclass(frozen=True)
class RegisterWrite:
    target: int
    address: int
    data: int


@dataclass(frozen=True)
class RegisterRead:
    target: int
    address: int


@dataclass
class Decoded:
    packets: list = field(default_factory=list)
    drop_beats: int = 0
    drop_packets: int = 0


def job_beat(group, desc):
    return (OP_JOB << 60) | ((group & 0xFFF) << 32) | (desc & MASK32)


def table_write_beats(group, row):
    data = [(row >> (64 * k)) & MASK64 for k in range(TABLE_WRITE_DATA_BEATS)]
    return [(OP_TABLE_WRITE << 60) | (group & 0xFFF)] + data


def table_read_beat(group):
    return (OP_TABLE_READ << 60) | (group & 0xFFF)


def register_write_beat(target, address, data):
    return (OP_REG_WRITE << 60) | ((target & 7) << 56) | ((address & 0xFF) << 48) | (data & MASK32)


def register_read_beat(target, address):
    return (OP_REG_READ << 60) | ((target & 7) << 56) | ((address & 0xFF) << 48)


# FRAMING

class Decoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.write_group = None
        self.write_data = []

    @property
    def write_in_progress(self):
        return self.write_group is not None

    def beat(self, sop, data):
        decoded = Decoded()
        if sop:
            if self.write_in_progress:
                decoded.drop_packets += 1
                decoded.drop_beats += 1 + len(self.write_data)
                self.reset()
            self._start(data, decoded)
        elif self.write_in_progress:
            self.write_data.append(data)
            if len(self.write_data) == TABLE_WRITE_DATA_BEATS:
                row = 0
                for k, word in enumerate(self.write_data):
                    row |= word << (64 * k)
                decoded.packets.append(TableWrite(self.write_group, row))
                self.reset()
        else:
            decoded.drop_beats += 1
        return decoded

    def _start(self, data, decoded):
        opcode = (data >> 60) & 0xF
        target = (data >> 56) & 0x7
        address = (data >> 48) & 0xFF
        if opcode == OP_JOB:
            decoded.packets.append(Job((data >> 32) & 0xFFF, data & MASK32))
        elif opcode == OP_TABLE_WRITE:
            self.write_group = data & 0xFFF
            self.write_data = []
        elif opcode == OP_TABLE_READ:
            decoded.packets.append(TableRead(data & 0xFFF))
        elif opcode == OP_REG_WRITE and target <= TARGET_LAST:
            decoded.packets.append(RegisterWrite(target, address, data & MASK32))
        elif opcode == OP_REG_READ:
            decoded.packets.append(RegisterRead(target, address))
        else:
            decoded.drop_packets += 1
            decoded.drop_beats += 1


# GROUP TABLE

class Table:
    def __init__(self):
        self.reset()

    def reset(self):
        self.rows = [0] * GROUPS

    def write(self, group, row):
        self.rows[group] = row & ((1 << ROW_BITS) - 1)

    def row(self, group):
        return self.rows[group]

    def quarter(self, group, slice_index):
        return (self.rows[group] >> (SLICE_PORTS * slice_index)) & MASK64

    def beats(self, group):
        return [(self.rows[group] >> (64 * k)) & MASK64 for k in range(TABLE_WRITE_DATA_BEATS)]


# COUNTERS

class Counter:
    """48-bit event counter with the holding register of its high word.

    ``exact`` is False once the counter was cleared while jobs were in
    flight, because the clear may or may not have included their events.
    """

    def __init__(self):
        self.value = 0
        self.hold = 0
        self.exact = True
        self.hold_exact = True
        self.hold_mark = 0
        self.clear_pending = None  # access number of a clear not yet bounded by a read

    def add(self, amount=1):
        self.value = (self.value + amount) & COUNTER_MASK

    def read_low(self, exact, mark=0):
        self.hold = self.value >> 32
        self.hold_exact = exact and self.exact
        self.hold_mark = mark
        return self.value & MASK32

    def clear(self, exact):
        self.value = 0
        self.hold = 0
        self.exact = exact
        self.hold_exact = exact


# RESPONSES

@dataclass(frozen=True)
class ResponseBeat:
    """One expected response beat.

    ``mask`` holds the bits that the specification fixes at the read's place
    in the stream, ``format_mask`` those it fixes in any state.  A read of a
    slice register that egress traffic changes is only held to ``mask`` when
    no egress event of that slice fell between the read and its response.
    """

    value: int
    mask: int
    source: str
    format_mask: int = MASK64
    slice_index: int = None
    egress_sensitive: bool = False
    egress_mark: int = 0
    access: int = 0

    def matches(self, data):
        return ((data ^ self.value) & self.mask) == 0


def exact_beat(value, source, **kwargs):
    return ResponseBeat(value, MASK64, source, MASK64, **kwargs)


def free_beat(value, exact, format_mask, source, **kwargs):
    return ResponseBeat(value, MASK64 if exact else format_mask, source, format_mask, **kwargs)


# SLICE

class Slice:
    COUNTER_NAMES = {
        SLICE_COPIES_LO: "COPIES",
        SLICE_PULLS_LO: "PULLS",
        SLICE_EMPTY_LO: "EMPTY",
    }

    def __init__(self, index, lanes=LANES):
        self.index = index
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(SLICE_PORTS)]
        self.waiting = [deque() for _ in range(SLICE_PORTS)]  # copies held back by a full port
        self.counters = {name: Counter() for name in self.COUNTER_NAMES.values()}
        self.egress_events = 0
        self.accesses = 0

    # COPIES

    @property
    def waiting_copies(self):
        return sum(len(waiting) for waiting in self.waiting)

    def job(self, quarter, desc):
        copies = 0
        while quarter:
            port = (quarter & -quarter).bit_length() - 1
            quarter &= quarter - 1
            self.waiting[port].append(desc)
            self._fill(port)
            copies += 1
        return copies

    def _fill(self, port):
        while self.waiting[port] and len(self.queues[port]) < QUEUE_DEPTH:
            self.queues[port].append(self.waiting[port].popleft())
            self.counters["COPIES"].add()

    # EGRESS

    def head(self, port):
        queue = self.queues[port]
        return queue[0] if queue else None

    def owed(self, port):
        return list(self.queues[port]) + list(self.waiting[port])

    def occupancy(self, port):
        return len(self.queues[port])

    def nonempty(self):
        return sum(1 << port for port in range(SLICE_PORTS) if self.queues[port])

    def pull(self, port):
        self._egress_event()
        if not self.queues[port]:
            self.counters["EMPTY"].add()
            return None
        desc = self.queues[port].popleft()
        self.counters["PULLS"].add()
        self._fill(port)
        return desc

    def remove(self, port, desc):
        """Deliver ``desc`` out of order, so that a replay can go on after a mismatch."""
        self._egress_event()
        self.queues[port].remove(desc)
        self.counters["PULLS"].add()
        self._fill(port)

    def answer_empty(self, port):
        """Count an empty answer that the model cannot contradict."""
        self._egress_event()
        self.counters["EMPTY"].add()

    def _egress_event(self):
        self.egress_events += 1
        for counter in self.counters.values():
            if counter.clear_pending is not None:
                counter.exact = False

    def settle(self, before=None):
        for counter in self.counters.values():
            if counter.clear_pending is not None and (before is None or counter.clear_pending < before):
                counter.clear_pending = None

    # REGISTERS

    def _counter(self, address):
        low = address & ~1
        if low in self.COUNTER_NAMES and address <= SLICE_EMPTY_HI:
            return self.counters[self.COUNTER_NAMES[low]]
        return None

    def value(self, address):
        counter = self._counter(address)
        if counter:
            return counter.hold if address & 1 else counter.value & MASK32
        if address == SLICE_CONFIG:
            return self.lanes | (JOB_CREDITS << 8) | (EGRESS_LATENCY << 16) | (SLICE_REVISION << 24)
        if SLICE_OCC_BASE <= address < SLICE_OCC_BASE + SLICE_PORTS:
            return self.occupancy(address - SLICE_OCC_BASE)
        return 0

    def read(self, address, settled):
        self.accesses += 1
        beat = self._read(address, settled)
        return replace(beat, access=self.accesses)

    def _read(self, address, settled):
        mark = self.egress_events
        counter = self._counter(address)
        if counter:
            name = self.COUNTER_NAMES[address & ~1]
            source = f"slice {self.index} {name}_{'HI' if address & 1 else 'LO'}"
            sensitive = name != "COPIES" or self.waiting_copies > 0
            if address & 1:
                return free_beat(counter.hold, counter.hold_exact, HIGH_WORD_FORMAT, source,
                                 slice_index=self.index, egress_sensitive=sensitive,
                                 egress_mark=counter.hold_mark)
            exact = settled and counter.exact
            return free_beat(counter.read_low(exact, mark), exact, LOW_WORD_FORMAT, source,
                             slice_index=self.index, egress_sensitive=sensitive, egress_mark=mark)
        if SLICE_OCC_BASE <= address < SLICE_OCC_BASE + SLICE_PORTS:
            return free_beat(self.value(address), settled, OCC_FORMAT,
                             f"slice {self.index} OCC[{address - SLICE_OCC_BASE}]",
                             slice_index=self.index, egress_sensitive=True, egress_mark=mark)
        source = "CONFIG" if address == SLICE_CONFIG else f"register 0x{address:02x}"
        return exact_beat(self.value(address), f"slice {self.index} {source}", slice_index=self.index)

    def write(self, address, settled):
        self.accesses += 1
        if address in self.COUNTER_NAMES:
            counter = self.counters[self.COUNTER_NAMES[address]]
            counter.clear(settled)
            if address != SLICE_COPIES_LO or self.waiting_copies > 0:
                counter.clear_pending = self.accesses


# TOP

class Replicator:
    """``idle`` must be called once no job has been in flight for a while, since
    only then are counters and occupancies exact again."""

    TOP_COUNTER_NAMES = {
        TOP_JOBS_LO: "JOBS",
        TOP_COPIES_LO: "COPIES",
        TOP_DROP_BEATS_LO: "DROP_BEATS",
        TOP_DROP_PKTS_LO: "DROP_PKTS",
    }

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.decoder = Decoder()
        self.table = Table()
        self.slices = [Slice(index, lanes) for index in range(SLICES)]
        self.reset()

    def reset(self):
        self.decoder.reset()
        self.table.reset()
        for slice_model in self.slices:
            slice_model.reset()
        self.counters = {name: Counter() for name in self.TOP_COUNTER_NAMES.values()}
        self.counts = deque()
        self.responses = deque()
        self.settled = True

    # JOB STREAM

    def beat(self, sop, data):
        decoded = self.decoder.beat(bool(sop), data & MASK64)
        self.counters["DROP_BEATS"].add(decoded.drop_beats)
        self.counters["DROP_PKTS"].add(decoded.drop_packets)
        for packet in decoded.packets:
            self.execute(packet)
        return decoded

    def packet(self, words):
        self.beat(1, words[0])
        for word in words[1:]:
            self.beat(0, word)

    def execute(self, packet):
        if isinstance(packet, Job):
            self._job(packet)
        elif isinstance(packet, TableWrite):
            self.table.write(packet.group, packet.row)
        elif isinstance(packet, TableRead):
            for k, word in enumerate(self.table.beats(packet.group)):
                self.responses.append(exact_beat(word, f"table read 0x{packet.group:03x} beat {k}"))
        elif isinstance(packet, RegisterWrite):
            self._register_write(packet)
        elif isinstance(packet, RegisterRead):
            self.responses.append(self._register_read(packet))
        else:
            raise TypeError(packet)

    def _job(self, job):
        row = self.table.row(job.group)
        count = bin(row).count("1")
        self.counts.append((count, job.desc))
        self.counters["JOBS"].add()
        self.counters["COPIES"].add(count)
        for index, slice_model in enumerate(self.slices):
            slice_model.job(self.table.quarter(job.group, index), job.desc)
        self.settled = False

    # REGISTERS

    def _register_read(self, read):
        if read.target == TARGET_TOP:
            return self._top_read(read.address)
        if read.target <= SLICES:
            return self.slices[read.target - 1].read(read.address, self.settled)
        return exact_beat(0, f"target {read.target} register 0x{read.address:02x}")

    def _top_counter(self, address):
        low = address & ~1
        if low in self.TOP_COUNTER_NAMES and address <= TOP_DROP_PKTS_HI:
            return self.counters[self.TOP_COUNTER_NAMES[low]]
        return None

    def _top_value(self, address):
        counter = self._top_counter(address)
        if counter:
            return counter.hold if address & 1 else counter.value & MASK32
        if address == TOP_CONFIG:
            return self.lanes | (JOB_CREDITS << 8) | (TOP_REVISION << 24)
        if address == TOP_CREDITS:
            return self.idle_credits()
        return 0

    def _top_read(self, address):
        counter = self._top_counter(address)
        if counter:
            name = self.TOP_COUNTER_NAMES[address & ~1]
            source = f"top {name}_{'HI' if address & 1 else 'LO'}"
            if address & 1:
                return free_beat(counter.hold, counter.hold_exact, HIGH_WORD_FORMAT, source)
            exact = self.settled and counter.exact
            return free_beat(counter.read_low(exact), exact, LOW_WORD_FORMAT, source)
        if address == TOP_CREDITS:
            return free_beat(self.idle_credits(), self.settled, CREDITS_FORMAT, "top CREDITS")
        source = "CONFIG" if address == TOP_CONFIG else f"register 0x{address:02x}"
        return exact_beat(self._top_value(address), f"top {source}")

    def _register_write(self, write):
        if write.target == TARGET_TOP:
            if write.address in self.TOP_COUNTER_NAMES:
                self.counters[self.TOP_COUNTER_NAMES[write.address]].clear(self.settled)
        elif write.target <= SLICES:
            self.slices[write.target - 1].write(write.address, self.settled)

    @staticmethod
    def idle_credits():
        return sum(JOB_CREDITS << (4 * index) for index in range(SLICES))

    def register(self, target, address):
        """Register value as a read would return it at idle, without capturing the high word."""
        if target == TARGET_TOP:
            return self._top_value(address)
        if target <= SLICES:
            return self.slices[target - 1].value(address)
        return 0

    # OUTPUTS

    def take_count(self):
        return self.counts.popleft() if self.counts else None

    def take_response(self):
        """Next expected response beat, loosened where egress traffic overlapped the read."""
        if not self.responses:
            return None
        beat = self.responses.popleft()
        if beat.slice_index is None:
            return beat
        slice_model = self.slices[beat.slice_index]
        slice_model.settle(before=beat.access)
        if beat.egress_sensitive and slice_model.egress_events != beat.egress_mark:
            beat = replace(beat, mask=beat.format_mask)
        return beat

    # EGRESS

    def head(self, slice_index, port):
        return self.slices[slice_index].head(port)

    def pull(self, slice_index, port):
        return self.slices[slice_index].pull(port)

    def nonempty(self, slice_index):
        return self.slices[slice_index].nonempty()

    # IDLE

    def idle(self):
        self.settled = True
        for slice_model in self.slices:
            slice_model.settle()

    def queued(self):
        return sum(len(queue) + len(waiting)
                   for slice_model in self.slices
                   for queue, waiting in zip(slice_model.queues, slice_model.waiting))
