"""Reference model of the Ukiah-LS store and its AXI4-Lite registers.

The store model takes the accepted requests edge by edge, in handshake order, and
gives the data of every read, the write-back that each accumulation read is retired
by, the holds and the write-back errors. The scheduler model runs the base or the
final revision cycle by cycle and checks every response that it gives against the
store model.
"""

from dataclasses import dataclass, field

BANKS = 32
ADDRESSES = 2048
DATA_MASK = (1 << 256) - 1
RESERVATIONS = 32
READ_QUEUE = 8
WRITE_QUEUE = 7
READ_LATENCY = 8
UNBLOCKED_LATENCY_BOUND = 9

PORTS = ("rd0", "rd1", "wr")

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
CLEAR = 0x00C
RD0_CONFLICT = 0x010
RD1_CONFLICT = 0x014
WR_CONFLICT = 0x018
HOLD_CYCLES = 0x01C
WB_ERRORS = 0x020
ID_VALUE = 0x554C5301
CTRL_RESET = 0x3
COUNTERS = (RD0_CONFLICT, RD1_CONFLICT, WR_CONFLICT, HOLD_CYCLES, WB_ERRORS)
OKAY = 0
SLVERR = 2


def bank(addr, banks=BANKS):
    return addr & (banks - 1)


def row(addr, banks=BANKS):
    return addr >> (banks.bit_length() - 1)


def quadrant(addr, banks=BANKS):
    return bank(addr, banks) // (banks // 4)


@dataclass
class Read:
    number: int
    edge: int
    port: str
    addr: int
    tag: int
    acc: bool
    held_by: int = None
    sources: list = field(default_factory=list)
    version: int = -1
    retired_by: int = None
    discarded: bool = False
    returned: bool = False

    @property
    def held(self):
        return self.held_by is not None

    @property
    def resolved(self):
        return bool(self.sources)


@dataclass
class Write:
    number: int
    edge: int
    addr: int
    data: int
    acc: bool
    retires: int = None
    error: bool = False
    after_reads: list = field(default_factory=list)
    previous: list = field(default_factory=list)


class Store:
    """Logical state of the store in handshake order.

    A value source is ("init", addr) for the unknown power-up contents or
    ("write", number) for a write's data.
    """

    def __init__(self, initial=None, reset_window=64):
        self.initial = dict(initial or {})
        self.reset_window = reset_window
        self.reads = []
        self.writes = []
        self.wb_errors = 0
        self.contents = {}
        self.unretired = {}
        self.waiting = {}
        self.unperformed_reads = {}
        self.history = []
        self.version = {}
        self.edge_number = None

    # value of one source
    def value(self, source):
        kind, key = source
        if kind == "write":
            return self.writes[key].data
        return self.initial.get(key)

    def candidates(self, addr):
        return self.contents.get(addr, [("init", addr)])

    # requests of one edge
    def accept(self, edge, rd0=None, rd1=None, wr=None):
        if self.edge_number is not None and edge <= self.edge_number:
            raise ValueError("edges must increase")
        self.edge_number = edge
        accepted = []
        for port, request in (("rd0", rd0), ("rd1", rd1)):
            if request is not None:
                accepted.append(self._read(edge, port, *request))
        if wr is not None:
            accepted.append(self._write(edge, *wr))
        return accepted

    def _read(self, edge, port, addr, tag, acc=False):
        read = Read(len(self.reads), edge, port, addr, tag, bool(acc))
        self.reads.append(read)
        holders = self.unretired.get(addr, [])
        if holders:
            read.held_by = holders[-1]
            self.waiting.setdefault(read.held_by, []).append(read.number)
        else:
            read.sources = list(self.candidates(addr))
            read.version = self.version.get(addr, 0)
            self.unperformed_reads.setdefault(addr, []).append(read.number)
        if read.acc:
            self.unretired.setdefault(addr, []).append(read.number)
        return read

    def _write(self, edge, addr, data, acc=False):
        write = Write(len(self.writes), edge, addr, data & DATA_MASK, bool(acc))
        write.previous = list(self.candidates(addr))
        self.writes.append(write)
        self.history.append(write)
        write.after_reads = list(self.unperformed_reads.pop(addr, []))
        holders = self.unretired.get(addr, [])
        if write.acc and holders:
            retired = holders.pop(0)
            write.retires = retired
            self.reads[retired].retired_by = write.number
            for number in self.waiting.pop(retired, []):
                self.reads[number].sources = [("write", write.number)]
            if retired not in write.after_reads:
                write.after_reads.append(retired)
        elif write.acc:
            write.error = True
            self.wb_errors += 1
        self.contents[addr] = [("write", write.number)]
        self.version[addr] = self.version.get(addr, 0) + 1
        return write

    # core reset: discard what is in flight
    def core_reset(self, edge):
        for read in self.reads:
            if not read.returned:
                read.discarded = True
        seen = set()
        for write in self.history:
            if write.edge > edge - self.reset_window:
                if write.addr not in seen:
                    seen.add(write.addr)
                    self.contents[write.addr] = list(write.previous)
                self.contents[write.addr].append(("write", write.number))
                self.version[write.addr] = self.version.get(write.addr, 0) + 1
        self.history = []
        self.unretired = {}
        self.waiting = {}
        self.unperformed_reads = {}
        self.wb_errors = 0

    # one response seen at a port
    def respond(self, port, tag, data):
        for read in self.reads:
            if read.port == port and read.tag == tag and not read.returned and not read.discarded:
                read.returned = True
                return read, self.matches(read, data)
        return None, False

    def matches(self, read, data):
        if not read.resolved:
            return False
        for source in read.sources:
            expected = self.value(source)
            if expected is None or expected == data:
                if expected is None:
                    self.initial[source[1]] = data
                if len(read.sources) > 1 and read.version == self.version.get(read.addr, 0):
                    self.contents[read.addr] = [source]
                return True
        return False

    def expected(self, read):
        if not read.resolved:
            return None
        return [self.value(source) for source in read.sources]

    def outstanding(self):
        return [r for r in self.reads if not r.returned and not r.discarded]

    # order constraints that the rules put on the store
    def implications(self):
        facts = []
        for read in self.reads:
            if read.held:
                facts.append(("held", read.number, read.held_by))
            for source in read.sources:
                facts.append(("returns", read.number, source))
        for write in self.writes:
            for number in write.after_reads:
                facts.append(("write_after_read", write.number, number))
            if write.retires is not None:
                facts.append(("retires", write.number, write.retires))
            if write.error:
                facts.append(("wb_error", write.number))
        return facts


def run(sequence, initial=None):
    """Runs a list of (edge, rd0, rd1, wr) and returns the store."""
    store = Store(initial)
    for edge, rd0, rd1, wr in sequence:
        store.accept(edge, rd0, rd1, wr)
    return store


REVISIONS = ("base", "final")


@dataclass
class Access:
    """One request as the cycle model sees it, from the engine's offer to its response."""

    sequence: int
    port: str
    addr: int
    acc: bool
    data: int = 0
    ready_edge: int = 0
    accepted: int = None
    granted: int = None
    loaded: int = None
    tag: int = None
    logical: object = None
    entry: int = None
    source: object = None
    value: int = None
    good: bool = None

    @property
    def latency(self):
        return None if self.loaded is None else self.loaded - self.accepted

    @property
    def forwarded(self):
        return self.source is not None


class Scheduler:
    """Cycle model of the scheduler, for either revision.

    Each cycle the arbiter takes the two oldest reads of each port that are not held and the
    write head, and grants the eligible ones oldest first, one per port and one per bank. A
    granted request reaches its bank at E4 (grant edge + 3) and a read loads its response at E8
    (grant edge + 7). In the final revision a read granted while an older write of its address is
    queued takes the youngest such write's data from its write-queue entry after E7, and the entry
    stays occupied until every such read has loaded its response. The model keeps its own bank
    contents and entries, and every response is checked against the Store's ordering rules.
    """

    def __init__(self, revision="base", banks=BANKS):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.banks = banks
        self.store = Store()
        self.edge = 0
        self.offers = {port: [] for port in PORTS}
        self.sequence = 0
        self.read_queues = {"rd0": [], "rd1": []}
        self.write_queue = []
        self.entries = [None] * WRITE_QUEUE
        self.keepers = [set() for _ in range(WRITE_QUEUE)]
        self.tail = 0
        self.scoreboard = 0
        self.tags = {"rd0": set(), "rd1": set()}
        self.in_flight = []
        self.contents = {}
        self.granted_writes = set()
        self.accesses = []
        self.ready = {"rd0": True, "rd1": True, "wr": True}
        self.ready_log = []

    @property
    def final(self):
        return self.revision == "final"

    # engine side
    def offer(self, port, addr, data=0, acc=False, edge=None):
        """Presents a request from the cycle after edge (default: the current edge) on, behind
        earlier offers of its port, and returns its record."""
        access = Access(self.sequence, port, addr, bool(acc), data & DATA_MASK,
                        self.edge if edge is None else edge)
        self.sequence += 1
        self.offers[port].append(access)
        self.accesses.append(access)
        return access

    def initial_value(self, addr):
        return (0x5A5A << 240) | addr

    # rules that the broken variants in the tests replace
    def forwardable(self, read):
        return self.final and not self.held(read) and self.source_of(read) is not None

    def source_of(self, read):
        older = [write for write in self.write_queue if write.sequence < read.sequence and write.addr == read.addr]
        return older[-1] if older else None

    def entry_free(self, index):
        return self.entries[index] is None and not self.keepers[index]

    def held(self, read):
        holder = read.logical.held_by
        if holder is None:
            return False
        back = self.store.reads[holder].retired_by
        return back is None or back not in self.granted_writes

    # one clock cycle, ending at the next edge
    def step(self):
        edge = self.edge + 1
        grants = self.arbitrate(edge)
        self.edge = edge
        for access in grants:
            self.grant(access, edge)
        self.bank_and_responses(edge)
        self.accept(edge)
        self.decide_ready()

    def candidates(self):
        chosen = []
        for port in ("rd0", "rd1"):
            window = [read for read in self.read_queues[port] if not self.held(read)][:2]
            chosen += window
        if self.final:
            chosen += [read for port in ("rd0", "rd1") for read in self.read_queues[port]
                       if self.held(read) and self.forwardable(read) and read not in chosen]
        if self.write_queue:
            chosen.append(self.write_queue[0])
        return sorted(chosen, key=lambda access: access.sequence)

    def eligible(self, access):
        if access.port == "wr":
            return not any(read.addr == access.addr and read.sequence < access.sequence and not self.held(read)
                           for port in ("rd0", "rd1") for read in self.read_queues[port])
        if self.final:
            return not self.held(access) or self.forwardable(access)
        return not any(write.addr == access.addr and write.sequence < access.sequence for write in self.write_queue)

    def arbitrate(self, edge):
        banks = set()
        ports = set()
        grants = []
        for access in self.candidates():
            bank_number = bank(access.addr, self.banks)
            if self.eligible(access) and bank_number not in banks and access.port not in ports:
                if access.port != "wr" and self.forwardable(access):
                    access.source = self.source_of(access)
                banks.add(bank_number)
                ports.add(access.port)
                grants.append(access)
        return grants

    def grant(self, access, edge):
        access.granted = edge
        if access.port == "wr":
            self.write_queue.remove(access)
            self.granted_writes.add(access.logical.number)
            if access.logical.retires is not None:
                self.scoreboard -= 1
            self.entries[access.entry] = None
            self.in_flight.append((edge + 3, "write", access))
        else:
            self.read_queues[access.port].remove(access)
            if access.forwarded:
                # the response register takes the entry's contents as they are after E7
                self.keepers[access.source.entry].add(access.sequence)
                self.in_flight.append((edge + 7, "forward", access))
            else:
                self.in_flight.append((edge + 3, "bank", access))
            self.in_flight.append((edge + 7, "load", access))

    def bank_and_responses(self, edge):
        due = [item for item in self.in_flight if item[0] == edge]
        self.in_flight = [item for item in self.in_flight if item[0] != edge]
        for _, kind, access in due:
            if kind == "write":
                self.contents[access.addr] = access.data
            elif kind == "bank":
                access.value = self.contents.get(access.addr, self.initial_value(access.addr))
            elif kind == "forward":
                access.value = self.entry_data(access.source)
            else:
                access.loaded = edge
                if access.forwarded:
                    self.keepers[access.source.entry].discard(access.sequence)
                self.tags[access.port].discard(access.tag)
                read, access.good = self.store.respond(access.port, access.tag, access.value)
                if read is not access.logical:
                    raise AssertionError(f"response of {access.port} tag {access.tag} matched another read")

    def entry_data(self, write):
        holder = self.entries[write.entry]
        return write.data if holder is None or holder is write else holder.data

    def accept(self, edge):
        taken = {}
        for port in PORTS:
            queue = self.offers[port]
            if queue and self.ready[port] and queue[0].ready_edge < edge:
                taken[port] = queue.pop(0)
        for port in ("rd0", "rd1"):
            if port in taken:
                access = taken[port]
                access.tag = min(set(range(32)) - self.tags[port])
                self.tags[port].add(access.tag)
        logical = self.store.accept(
            edge,
            *((taken[port].addr, taken[port].tag, taken[port].acc) if port in taken else None for port in ("rd0", "rd1")),
            (taken["wr"].addr, taken["wr"].data, taken["wr"].acc) if "wr" in taken else None,
        ) if taken else []
        for access, record in zip([taken[port] for port in PORTS if port in taken], logical):
            access.accepted = edge
            access.logical = record
            access.sequence = self.sequence
            self.sequence += 1
            if access.port == "wr":
                access.entry = self.tail
                if self.final and not self.entry_free(self.tail):
                    raise AssertionError(f"write accepted at edge {edge} into occupied entry {self.tail}")
                self.entries[self.tail] = access
                self.tail = (self.tail + 1) % WRITE_QUEUE
                self.write_queue.append(access)
            else:
                if access.acc:
                    self.scoreboard += 1
                self.read_queues[access.port].append(access)

    def decide_ready(self):
        free = RESERVATIONS - self.scoreboard
        for port in ("rd0", "rd1"):
            self.ready[port] = len(self.read_queues[port]) < READ_QUEUE and free >= 2
        if self.final:
            self.ready["wr"] = self.entry_free(self.tail)
        else:
            self.ready["wr"] = len(self.write_queue) < WRITE_QUEUE
        self.ready_log.append((self.edge, self.ready["wr"]))

    def idle(self):
        return not (any(self.offers.values()) or any(self.read_queues.values()) or self.write_queue or self.in_flight)

    def run(self, cycles=None, limit=2000):
        """Steps for a number of cycles, or until every offer has been served."""
        if cycles is not None:
            for _ in range(cycles):
                self.step()
            return self
        for _ in range(limit):
            if self.idle():
                return self
            self.step()
        raise AssertionError(f"not drained after {limit} cycles")


RELEASES = ("1.0", "1.1", "1.2", "1.3")
WRITABLE = (CTRL, CLEAR)


def write_response(addr, release="1.2"):
    """Response to a write, which depends on the address alone."""
    offset = addr & 0xFFC
    if offset in WRITABLE:
        return OKAY
    if release != "1.3" and offset <= WB_ERRORS:
        return OKAY
    return SLVERR


class Registers:
    """AXI4-Lite register file and counters as seen at the port.

    Release 1.3 refuses writes to the read-only registers with SLVERR and records every refused
    write in STATUS bit 2 (WRITE_ERROR) until a CLEAR write or the AXI4-Lite reset.
    """

    def __init__(self, release="1.2"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}")
        self.release = release
        self.ctrl = CTRL_RESET
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.core_in_reset = False
        self.busy = False
        self.write_error = False

    @property
    def gate_en(self):
        return bool(self.ctrl & 1)

    @property
    def count_en(self):
        return bool(self.ctrl & 2)

    @property
    def status(self):
        return int(self.core_in_reset) | (int(self.busy) << 1) | (int(self.write_error) << 2)

    def read(self, addr):
        offset = addr & 0xFFC
        if offset == ID:
            return ID_VALUE, OKAY
        if offset == CTRL:
            return self.ctrl, OKAY
        if offset == STATUS:
            return self.status, OKAY
        if offset == CLEAR:
            return 0, OKAY
        if offset in self.counters:
            return self.counters[offset], OKAY
        return 0, SLVERR

    def write(self, addr, data, strobes=0xF):
        offset = addr & 0xFFC
        mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                mask |= 0xFF << (8 * byte)
        response = write_response(addr, self.release)
        if offset == CTRL:
            self.ctrl = (self.ctrl & ~mask | data & mask) & 0x3
        elif offset == CLEAR and data & mask & 1:
            self.clear()
        if response == SLVERR and self.release == "1.3":
            self.write_error = True
        return response

    def clear(self):
        for offset in self.counters:
            self.counters[offset] = 0
        self.write_error = False

    def count(self, offset, events=1):
        if self.count_en:
            self.counters[offset] = min(self.counters[offset] + events, 0xFFFFFFFF)

    def axi_reset(self):
        self.ctrl = CTRL_RESET
        self.write_error = False

    # the core reset clears the counters alone, not WRITE_ERROR
    def core_reset(self):
        for offset in self.counters:
            self.counters[offset] = 0
        self.busy = False
