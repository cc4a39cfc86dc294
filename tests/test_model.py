import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ls_model
from ls_model import Registers, Store

A = 0x123
Y = 0x456
OLD = 0xA0
NEW = 0xB0
BACK = 0xC0


def data_of(store, read):
    values = store.expected(read)
    assert values is not None and len(values) == 1
    return values[0]


def test_address_map():
    assert ls_model.bank(0x7FF) == 31
    assert ls_model.row(0x7FF) == 63
    assert ls_model.quadrant(0b01000) == 1
    assert ls_model.bank(0x3FF, banks=16) == 15
    assert ls_model.row(0x3FF, banks=16) == 63


def test_read_and_write_at_one_edge():
    store = Store({A: OLD})
    read, write = store.accept(1, rd0=(A, 0), wr=(A, NEW))
    assert data_of(store, read) == OLD
    later = store.accept(2, rd1=(A, 1))[0]
    assert data_of(store, later) == NEW
    assert ("write_after_read", write.number, read.number) in store.implications()


def test_reads_on_both_ports_at_one_edge():
    store = Store({A: OLD})
    first, second = store.accept(1, rd0=(A, 0), rd1=(A, 0))
    assert data_of(store, first) == data_of(store, second) == OLD


def test_writes_in_successive_cycles():
    store = Store()
    store.accept(1, wr=(A, NEW))
    store.accept(2, wr=(A, BACK))
    read = store.accept(3, rd0=(A, 0))[0]
    assert data_of(store, read) == BACK


def test_accumulation_then_plain_read_then_write_back():
    store = Store({A: OLD})
    acc = store.accept(1, rd0=(A, 0, True))[0]
    plain = store.accept(2, rd1=(A, 0))[0]
    assert plain.held and not plain.resolved
    write_back = store.accept(20, wr=(A, BACK, True))[0]
    assert data_of(store, acc) == OLD
    assert data_of(store, plain) == BACK
    assert write_back.retires == acc.number
    assert store.wb_errors == 0


def test_accumulation_then_plain_write_then_write_back():
    store = Store({A: OLD})
    acc = store.accept(1, rd0=(A, 0, True))[0]
    plain = store.accept(2, wr=(A, NEW))[0]
    write_back = store.accept(20, wr=(A, BACK, True))[0]
    assert data_of(store, acc) == OLD
    assert acc.number in plain.after_reads
    assert plain.retires is None and write_back.retires == acc.number
    read = store.accept(21, rd0=(A, 1))[0]
    assert data_of(store, read) == BACK


def test_two_accumulation_reads():
    store = Store({A: OLD})
    first = store.accept(1, rd0=(A, 0, True))[0]
    second = store.accept(2, rd0=(A, 1, True))[0]
    assert second.held_by == first.number
    one = store.accept(20, wr=(A, NEW, True))[0]
    assert data_of(store, second) == NEW
    two = store.accept(40, wr=(A, BACK, True))[0]
    assert (one.retires, two.retires) == (first.number, second.number)
    assert store.wb_errors == 0


def test_write_back_without_reservation():
    store = Store({A: OLD})
    write = store.accept(1, wr=(A, NEW, True))[0]
    assert write.error and store.wb_errors == 1
    read = store.accept(2, rd0=(A, 0))[0]
    assert data_of(store, read) == NEW
    store.accept(3, rd0=(A, 1, True))
    store.accept(4, wr=(A, BACK, True))
    store.accept(5, wr=(A, BACK, True))
    assert store.wb_errors == 2


def test_held_read_and_younger_plain_write():
    store = Store({A: OLD})
    store.accept(1, rd0=(A, 0, True))
    held = store.accept(2, rd0=(A, 1))[0]
    plain = store.accept(3, wr=(A, NEW))[0]
    assert held.number not in plain.after_reads
    store.accept(20, wr=(A, BACK, True))
    assert data_of(store, held) == BACK
    assert data_of(store, store.accept(21, rd1=(A, 0))[0]) == BACK


def test_write_waits_for_older_read_behind_held_reads():
    store = Store({0x10: 1, 0x11: 2, Y: OLD})
    store.accept(1, rd0=(0x10, 0, True))
    store.accept(2, rd0=(0x11, 1, True))
    held_one = store.accept(20, rd0=(0x10, 2))[0]
    held_two = store.accept(21, rd0=(0x11, 3))[0]
    plain = store.accept(22, rd0=(Y, 4))[0]
    write = store.accept(23, wr=(Y, NEW))[0]
    store.accept(24, wr=(0x10, 7, True))
    store.accept(25, wr=(0x11, 8, True))
    assert write.after_reads == [plain.number]
    assert data_of(store, plain) == OLD
    assert (data_of(store, held_one), data_of(store, held_two)) == (7, 8)


def test_write_back_at_the_edge_of_its_read():
    store = Store({A: OLD})
    read, write = store.accept(1, rd1=(A, 0, True), wr=(A, NEW, True))
    assert write.retires == read.number and not write.error
    assert data_of(store, read) == OLD


def test_core_reset_leaves_recent_writes_undecided():
    store = Store({A: OLD}, reset_window=16)
    store.accept(1, wr=(A, NEW))
    store.accept(100, wr=(A, BACK))
    pending = store.accept(101, rd0=(A, 0))[0]
    store.core_reset(105)
    assert pending.discarded
    read = store.accept(120, rd0=(A, 0))[0]
    assert sorted(store.expected(read)) == sorted([NEW, BACK])
    assert store.respond("rd0", 0, NEW) == (read, True)


def test_unknown_contents_are_pinned_by_the_first_response():
    store = Store()
    first = store.accept(1, rd0=(A, 3))[0]
    assert store.respond("rd0", 3, 77) == (first, True)
    second = store.accept(2, rd1=(A, 3))[0]
    assert store.respond("rd1", 3, 78) == (second, False)


def test_register_map():
    registers = Registers()
    assert registers.read(0x000) == (0x554C5301, 0)
    assert registers.read(0x003) == (0x554C5301, 0)
    assert registers.read(0x004) == (0x3, 0)
    assert registers.read(0x024) == (0, 2)
    assert registers.write(0x024, 1) == 2
    assert registers.write(0x000, 0) == 0
    assert registers.read(0x000) == (0x554C5301, 0)
    assert registers.write(0x004, 0xFFFFFFFC, 0b0010) == 0
    assert registers.read(0x004) == (0x3, 0)
    registers.write(0x004, 0x1, 0b0001)
    assert not registers.count_en
    registers.count(ls_model.WB_ERRORS)
    assert registers.read(0x020) == (0, 0)
    registers.write(0x004, 0x3)
    registers.count(ls_model.WB_ERRORS, 5)
    registers.write(0x00C, 0x1, 0b1110)
    assert registers.read(0x020) == (5, 0)
    registers.write(0x00C, 0x1)
    assert registers.read(0x020) == (0, 0)
    registers.core_in_reset = True
    assert registers.read(0x008) == (1, 0)
    registers.write(0x004, 0)
    registers.axi_reset()
    assert registers.read(0x004) == (0x3, 0)


def test_release_1_2_answers_read_only_writes_with_okay():
    registers = Registers("1.2")
    for offset in range(0x000, 0x024, 4):
        for strobes in (0xF, 0x1, 0x0):
            assert registers.write(offset, 0xFFFFFFFE, strobes) == 0
    assert registers.write(0xFFC, 0x1) == 2
    assert registers.read(0x008) == (0, 0)


@pytest.mark.parametrize("strobes", [0xF, 0x1, 0xE, 0x0])
def test_release_1_3_write_responses(strobes):
    registers = Registers("1.3")
    for offset in list(range(0x000, 0x040, 4)) + [0x800, 0xFFC]:
        expected = 0 if offset in (0x004, 0x00C) else 2
        assert ls_model.write_response(offset | 0x3, "1.3") == expected
        data = 0x3 if offset == 0x004 else 0xFFFFFFFE
        assert registers.write(offset, data, strobes) == expected
        assert registers.read(0x000) == (0x554C5301, 0)
        assert registers.read(0x004) == (0x3, 0)
    assert registers.write_error
    assert registers.read(0x008) == (0x4, 0)


def test_release_1_3_write_error_set_and_clear():
    registers = Registers("1.3")
    registers.count(ls_model.WB_ERRORS, 2)
    assert registers.write(0x004, 0x2, 0x0) == 0
    assert registers.write(0x00C, 0x1, 0x0) == 0
    assert not registers.write_error and registers.read(0x020) == (2, 0)
    assert registers.write(0x020, 0x0, 0x0) == 2
    assert registers.read(0x008) == (0x4, 0)
    assert registers.read(0x020) == (2, 0)
    registers.write(0x00C, 0x1, 0b1110)
    registers.write(0x00C, 0xFFFFFFFE)
    registers.write(0x004, 0x3)
    assert registers.write_error and registers.read(0x020) == (2, 0)
    assert registers.write(0x00C, 0x1, 0b0001) == 0
    assert registers.read(0x008) == (0, 0) and registers.read(0x020) == (0, 0)
    registers.write(0x024, 0x1)
    registers.core_in_reset = True
    assert registers.read(0x008) == (0x5, 0)
    registers.core_reset()
    registers.core_in_reset = False
    assert registers.read(0x008) == (0x4, 0)
    registers.write(0x004, 0x1)
    registers.axi_reset()
    assert registers.read(0x008) == (0, 0) and registers.read(0x004) == (0x3, 0)
    with pytest.raises(ValueError):
        Registers("1.4")


def test_plain_read_after_the_write_back_is_accepted():
    store = Store({A: OLD})
    store.accept(1, rd0=(A, 0, True))
    store.accept(20, wr=(A, BACK, True))
    read = store.accept(21, rd1=(A, 0))[0]
    assert not read.held
    assert data_of(store, read) == BACK


def test_second_write_back_of_a_matched_read_is_an_error():
    store = Store({A: OLD})
    acc = store.accept(1, rd0=(A, 0, True))[0]
    first = store.accept(20, wr=(A, NEW, True))[0]
    second = store.accept(21, wr=(A, BACK, True))[0]
    assert first.retires == acc.number and not first.error
    assert second.error and store.wb_errors == 1


def test_accumulation_read_after_its_predecessor_is_matched():
    store = Store({A: OLD})
    store.accept(1, rd0=(A, 0, True))
    store.accept(20, wr=(A, NEW, True))
    second = store.accept(21, rd1=(A, 0, True))[0]
    held = store.accept(22, rd0=(A, 1))[0]
    assert not second.held and data_of(store, second) == NEW
    assert held.held_by == second.number
    store.accept(40, wr=(A, BACK, True))
    assert data_of(store, held) == BACK
    assert store.wb_errors == 0


def test_replayed_cases_are_current():
    import gen_cases

    for path, text in gen_cases.outputs().items():
        assert path.read_text() == text, f"{path.name} is out of date: run model/gen_cases.py"


def test_case_records_carry_the_model_data():
    import gen_cases

    sequence = gen_cases.Sequence()
    sequence.cycle(wr=(A, False))
    sequence.idle()
    sequence.cycle(rd0=(A, False), wr=(A, False))
    sequence.idle()
    sequence.cycle(rd1=(A, False))
    records = sequence.records()
    first, second = records[2], records[4]
    assert first >> 76 == 1 and (first >> 55) & 0xFF == 1
    assert (second >> 34) & 0xFF == 2
    assert gen_cases.pattern(2, A) & 0xFFFFFFFF == 0x02012305


def counterexample_records(tmp_path, text):
    import gen_cases

    path = tmp_path / "case.txt"
    path.write_text(text)
    return gen_cases.checker_cases([path]).records()


HELD_READ = """
edge wr addr=0x005 data=0x0a00 acc=0
edge rd0 addr=0x005 tag=1 acc=1
edge rd1 addr=0x005 tag=1 acc=0
wait rd0 tag=1
expect rd0 tag=1 data=0x0a00
expect none rd1 tag=1 for=20
for i in 0..1: edge wr addr=0x005+i data=0x0a01+i acc=1-i
wait rd1 tag=1
expect rd1 tag=1 data=0x0a01
expect order rd0 tag=1 before rd1 tag=1
expect ready rd0=1 rd1=1 within=4
expect counter WB_ERRORS=0
"""


def test_counterexample_format(tmp_path):
    records = counterexample_records(tmp_path, HELD_READ)
    operations = [record >> 76 for record in records]
    assert operations == [5, 6, 1, 1, 1, 7, 2, 1, 1, 7, 10, 9, 4, 3, 0]
    held = records[4]
    assert (held >> 54) & 1 and (held >> 53) & 1 == 0 and (held >> 42) & 0x7FF == 0x005
    write_back = records[7]
    assert (write_back >> 32) & 1 and (write_back >> 21) & 0x7FF == 0x005
    assert (records[8] >> 21) & 0x7FF == 0x006 and (records[8] >> 32) & 1 == 0
    assert (held >> 34) & 0xFF == (write_back >> 13) & 0xFF
    assert records[10] & 0xFFFF == 0 and (records[10] >> 16) & 0xFFFF == 1
    assert (records[11] >> 16) & 3 == 3 and records[11] & 0xFFFF == 4


def test_counterexample_expectations_are_checked(tmp_path):
    with pytest.raises(ValueError, match="returns"):
        counterexample_records(tmp_path, HELD_READ.replace("expect rd1 tag=1 data=0x0a01", "expect rd1 tag=1 data=0x0a00"))
    with pytest.raises(ValueError, match="WB_ERRORS"):
        counterexample_records(tmp_path, HELD_READ.replace("WB_ERRORS=0", "WB_ERRORS=1"))
    with pytest.raises(ValueError, match="not held"):
        counterexample_records(tmp_path, HELD_READ.replace("expect none rd1", "expect none rd0"))
    with pytest.raises(ValueError, match="cannot read"):
        counterexample_records(tmp_path, "edge rd2 addr=0x005 tag=0 acc=0\n")


# final revision: cycle model of the scheduler
class Traffic:
    """Drives a Scheduler. Read port 1 can be kept streaming reads of banks that nothing else
    uses, which after clog() leaves it a standing queue of seven reads, so a read of H offered
    there waits seven cycles and keeps a younger write of H at the head of the write queue."""

    def __init__(self, revision, seed=1, scheduler=ls_model.Scheduler):
        self.s = scheduler(revision)
        self.rng = random.Random(seed)
        banks = list(range(ls_model.BANKS))
        self.rng.shuffle(banks)
        self.busy = banks[0]
        self.spare = banks[1:12]
        self.streamed = banks[12:]
        self.rows = {}
        self.stream = False

    def addr(self, bank):
        self.rows[bank] = self.rows.get(bank, 0) + 1
        return (self.rows[bank] % 64) << 5 | bank

    def step(self, cycles=1):
        for _ in range(cycles):
            if self.stream and not self.s.offers["rd1"]:
                self.s.offer("rd1", self.addr(self.streamed[self.s.edge % len(self.streamed)]))
            self.s.step()

    def clog(self):
        for _ in range(9):
            for port in ls_model.PORTS:
                self.s.offer(port, self.addr(self.busy), data=self.rng.getrandbits(256))
            self.s.step()
        self.stream = True
        self.step(20)
        assert len(self.s.read_queues["rd1"]) == 7

    def write(self, addr, data=None):
        return self.s.offer("wr", addr, data=self.rng.getrandbits(256) if data is None else data)

    def blocked_head(self, addr):
        """A read of addr on port 1 and a write of addr behind it, accepted at one edge."""
        self.s.offer("rd1", addr)
        return self.write(addr)

    def finish(self):
        self.stream = False
        self.s.run()
        reads = [access for access in self.s.accesses if access.port != "wr"]
        assert all(read.good for read in reads), [hex(read.addr) for read in reads if not read.good]
        return reads


def queue_position(scheduler, read):
    return scheduler.positions[read.sequence]


class Positions(ls_model.Scheduler):
    """Notes the source write's place in the write queue as each forwarded read's cycle starts."""

    def __init__(self, revision):
        super().__init__(revision)
        self.positions = {}

    def arbitrate(self, edge):
        queue = list(self.write_queue)
        grants = super().arbitrate(edge)
        for access in grants:
            if access.port != "wr" and access.forwarded:
                self.positions[access.sequence] = queue.index(access.source) + 1
        return grants


def forward_at(revision, position, seed=1, scheduler=Positions):
    traffic = Traffic(revision, seed, scheduler)
    traffic.clog()
    writes = [traffic.blocked_head(traffic.addr(traffic.spare[0]))]
    read = None
    for index in range(1, 8):
        if index == position:
            read = traffic.s.offer("rd0", writes[-1].addr, edge=traffic.s.edge + 1)
        if index < 7:
            writes.append(traffic.write(traffic.addr(traffic.spare[index])))
        traffic.step()
    traffic.finish()
    return traffic.s, read, writes


@pytest.mark.parametrize("position", range(1, 8))
def test_forwarding_at_every_write_queue_position(position):
    final, read, writes = forward_at("final", position)
    assert read.forwarded and read.source is writes[position - 1]
    assert queue_position(final, read) == position
    assert read.latency == ls_model.READ_LATENCY
    assert read.value == writes[position - 1].data
    base, read, _ = forward_at("base", position)
    assert not read.forwarded and read.latency > ls_model.UNBLOCKED_LATENCY_BOUND


def test_forwarding_takes_the_youngest_write():
    traffic = Traffic("final", 2)
    traffic.clog()
    y = traffic.addr(traffic.spare[1])
    traffic.blocked_head(traffic.addr(traffic.spare[0]))
    traffic.step()
    first = traffic.write(y)
    traffic.step()
    middle = traffic.s.offer("rd0", y)
    second = traffic.write(y)
    traffic.step()
    last = traffic.s.offer("rd0", y)
    third = traffic.write(traffic.addr(traffic.spare[2]))
    traffic.step(2)
    traffic.finish()
    assert middle.source is first and middle.value == first.data
    assert last.source is second and last.value == second.data
    assert third.granted > last.granted


def test_both_ports_forward_in_one_cycle():
    traffic = Traffic("final", 3)
    s = traffic.s
    for _ in range(5):
        s.offer("rd0", traffic.addr(traffic.busy))
        s.offer("rd1", traffic.addr(traffic.busy))
        s.step()
    writes = [traffic.write(traffic.addr(traffic.busy))]
    for index in range(8):
        writes.append(traffic.write(traffic.addr(traffic.spare[index])))
        s.step()
    one = s.offer("rd0", writes[-2].addr)
    two = s.offer("rd1", writes[-3].addr)
    s.step()
    traffic.finish()
    assert one.forwarded and two.forwarded and one.granted == two.granted
    assert one.latency == two.latency == ls_model.READ_LATENCY


class ForwardsHeldReads(Positions):
    def forwardable(self, read):
        return self.final and self.source_of(read) is not None


class ForwardsOldest(Positions):
    def source_of(self, read):
        older = [write for write in self.write_queue if write.sequence < read.sequence and write.addr == read.addr]
        return older[0] if older else None


class FreesEntryAtGrant(Positions):
    def entry_free(self, index):
        return self.entries[index] is None


def dr2(revision, scheduler=ls_model.Scheduler, plain_first=False):
    """A zeroing write of Y waits at the head, then accumulation reads of Y on port 0 (the
    first forwarded in the final revision, the second held by it), each answered by its
    write-back, and a last read of Y."""
    traffic = Traffic(revision, 4, scheduler)
    s = traffic.s
    traffic.clog()
    y = traffic.addr(traffic.spare[0])
    zero = traffic.blocked_head(y)
    zero.data = 0
    traffic.step()
    reads = []
    if plain_first:
        reads.append(s.offer("rd0", y))
    first = s.offer("rd0", y, acc=True)
    second = s.offer("rd0", y, acc=True)
    held = s.offer("rd0", y)
    reads += [first, second, held]
    for read in (first, second):
        while read.loaded is None:
            traffic.step()
        s.offer("wr", y, data=read.value + 5, acc=True)
    traffic.step(4)
    reads.append(s.offer("rd0", y))
    traffic.stream = False
    s.run()
    return reads


@pytest.mark.parametrize("plain_first", [False, True])
def test_dr2_forwarded_read_with_accumulation_and_held_reads(plain_first):
    base = dr2("base", plain_first=plain_first)
    final = dr2("final", plain_first=plain_first)
    assert [read.value for read in final] == [read.value for read in base]
    assert all(read.good for read in base + final)
    assert final[0].forwarded and not any(read.forwarded for read in base)
    assert final[0].latency == ls_model.READ_LATENCY and base[0].latency > ls_model.UNBLOCKED_LATENCY_BOUND
    assert [read.value for read in final[-4:]] == [0, 5, 10, 10]
    broken = dr2("final", ForwardsHeldReads, plain_first)
    assert not all(read.good for read in broken)


def test_forwarding_from_the_oldest_write_is_caught():
    traffic = Traffic("final", 5, ForwardsOldest)
    traffic.clog()
    y = traffic.addr(traffic.spare[1])
    traffic.blocked_head(y)
    traffic.step()
    traffic.write(y)
    traffic.step()
    read = traffic.s.offer("rd0", y)
    traffic.step(3)
    traffic.stream = False
    traffic.s.run()
    assert read.forwarded and not read.good


def full_queue_with_forwarded_reads(revision, scheduler=Positions):
    traffic = Traffic(revision, 6, scheduler)
    s = traffic.s
    traffic.clog()
    head = s.edge + 1
    addresses = [traffic.addr(bank) for bank in traffic.spare[:7]]
    writes = [traffic.blocked_head(addresses[0])]

    # each read is granted four cycles before its write, so the write's entry is needed after its grant
    reads = [s.offer("rd0", addr, edge=head + 1 + index) for index, addr in enumerate(addresses)]
    for addr in addresses[1:]:
        traffic.step()
        writes.append(traffic.write(addr))
    for index in range(7):
        traffic.write(traffic.addr(traffic.spare[index]))
    traffic.stream = False
    s.run()
    return s, reads, writes


def test_full_write_queue_with_forwarded_reads():
    final, reads, writes = full_queue_with_forwarded_reads("final")
    forwarded = [read for read in reads if read.forwarded]
    assert len(forwarded) == 7
    assert all(read.good for read in reads)

    # each write's entry is kept until the last read forwarded from it has loaded
    for write in writes:
        keepers = [read.loaded for read in forwarded if read.source is write]
        free = max(keepers + [write.granted])
        refill = next(access for access in final.accesses
                      if access.port == "wr" and access.entry == write.entry and access.accepted > write.accepted)
        assert refill.accepted > free
    assert any(max(read.loaded for read in forwarded if read.source is write) > write.granted
               for write in writes if any(read.source is write for read in forwarded))
    low = [edge for edge, ready in final.ready_log if not ready]
    assert len(low) > 0

    broken, reads, _ = full_queue_with_forwarded_reads("final", FreesEntryAtGrant)
    assert not all(read.good for read in reads)


def test_random_traffic_keeps_the_ordering_rules_on_both_revisions():
    for revision in ls_model.REVISIONS:
        rng = random.Random(7)
        s = ls_model.Scheduler(revision)
        answered = set()
        for _ in range(60):
            busy = rng.randrange(ls_model.BANKS)
            written = []
            steps = 6 + rng.randrange(7)
            for step in range(steps):
                for port in ls_model.PORTS:
                    if rng.randrange(100) < (75 if port == "wr" else 95):
                        choice = rng.randrange(100)
                        if choice < 50:
                            addr = rng.randrange(64) << 5 | busy
                        elif port != "wr" and written and choice < 85:
                            addr = rng.choice(written)
                        else:
                            addr = rng.randrange(ls_model.ADDRESSES)
                        if port == "wr":
                            written.append(addr)
                        acc = port != "wr" and rng.randrange(100) < 10 and addr not in [a.addr for a in s.accesses if a.acc]
                        s.offer(port, addr, data=rng.getrandbits(256), acc=acc, edge=s.edge + step)
            s.run(60)
            for access in [a for a in s.accesses if a.acc and a.port != "wr" and a.loaded is not None]:
                if access.sequence not in answered:
                    answered.add(access.sequence)
                    s.offer("wr", access.addr, data=access.value ^ 1, acc=True)
            s.run(40)
        s.run()
        reads = [access for access in s.accesses if access.port != "wr"]
        assert all(read.good for read in reads)
        assert sum(read.logical.held for read in reads) >= 20
        if revision == "final":
            assert sum(read.forwarded for read in reads) >= 10
        assert s.store.wb_errors == 0
