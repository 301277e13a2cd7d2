"""Transaction-level reference model of the cluster last-level cache."""

from collections import deque
from dataclasses import dataclass, field

SLICES = 8
WAYS = 8
SETS = 64
CORES = 4
COUNTERS = 9
COUNTER_MASK = (1 << 24) - 1
LINE_MASK = (1 << 512) - 1
BEAT_MASK = (1 << 256) - 1
ALL_WAYS = (1 << WAYS) - 1

# Cluster request opcodes
READ = 0
WRITE = 1
CONFIG_WRITE = 2
CONFIG_READ = 3

# Cluster answer opcodes
READ_DATA = 0
WRITE_ACK = 1
CONFIG_ACK = 2
CONFIG_DATA = 3
ERROR = 4

# Fabric opcodes
REFILL_READ = 0
WRITEBACK = 1
REFILL_DATA = 0
WRITEBACK_ACK = 1

# Fabric id kinds
FILL_KIND = 0
EVICT_KIND = 1

# Status counters
ACCESSES = 0
HITS = 1
LOOKAHEAD_HITS = 2
MRU_HITS = 3
REPLAYS = 4
MISSES = 5
WRITEBACKS = 6
PARITY_ERRORS = 7
WALK_BUSY = 8

# Prediction sources
LOOKAHEAD = "lookahead"
MRU = "mru"
PREDICTOR_OFF = "off"


class ModelError(Exception):
    pass


def tag_fold(tag):
    fold = 0
    for group in range(9):
        fold ^= (tag >> (3 * group)) & 7
    return fold


def slice_of(line):
    """Slice index of a line address A (interface specification, section Slice selection)."""
    tag = line >> 9
    return ((line >> 6) & 7) ^ tag_fold(tag)


def line_address(slice_index, tag, set_index):
    """Line address A rebuilt from a slice's own index, a tag and a set."""
    page_bits = slice_index ^ tag_fold(tag)
    return (tag << 9) | (page_bits << 6) | set_index


def set_of(line):
    return line & (SETS - 1)


def tag_of(line):
    return line >> 9


def even_parity(tag, valid, dirty):
    bits = bin(tag).count("1") + int(valid) + int(dirty)
    return bits & 1


def join_beats(beat0, beat1):
    return (beat0 & BEAT_MASK) | ((beat1 & BEAT_MASK) << 256)


def split_beats(line_data):
    return [line_data & BEAT_MASK, (line_data >> 256) & BEAT_MASK]


@dataclass
class TagEntry:
    tag: int = 0
    valid: bool = False
    dirty: bool = False
    parity: int = 0

    def parity_good(self):
        return self.parity == even_parity(self.tag, self.valid, self.dirty)


@dataclass
class Packet:
    opcode: int
    addr: int
    src: int
    id: int
    data: int = 0


@dataclass
class Answer:
    src: int
    id: int
    opcode: int
    data: int
    slice: int
    prediction: str | None = None
    predicted_way: int | None = None
    hit_way: int | None = None
    predicted_right: bool | None = None
    # bits of a one-beat answer that the bench compares, counter 8 excluded
    mask: int = BEAT_MASK

    def beats(self):
        if self.opcode == READ_DATA:
            return split_beats(self.data)
        return [self.data]


@dataclass
class FabricRequest:
    opcode: int
    addr: int
    id: int
    data: int = 0

    def beats(self):
        if self.opcode == WRITEBACK:
            return split_beats(self.data)
        return [0]


@dataclass
class Probe:
    line: int
    set: int
    way: int | None


@dataclass
class FillEntry:
    packet: Packet
    line: int
    way: int | None


@dataclass
class EvictEntry:
    line: int
    data: int
    packet: Packet | None = None


@dataclass
class Walk:
    ways: int
    set: int = 0
    way: int = 0


def config_mask():
    mask = BEAT_MASK
    low = 32 + 24 * WALK_BUSY
    mask &= ~(COUNTER_MASK << low)
    return mask


class Slice:
    def __init__(self, index, fb_lines, cluster):
        self.index = index
        self.fb_lines = fb_lines
        self.cluster = cluster
        self.reset()

    def reset(self):
        self.tags = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
        for entries in self.tags:
            for entry in entries:
                entry.parity = even_parity(0, False, False)
        self.data = [[0] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.mru = [0] * SETS
        self.lookahead = [None] * CORES
        self.fill = [None] * (self.fb_lines + 1)
        self.evict = [None] * self.fb_lines
        self.queue = deque()
        self.head_probe = None
        self.way_enable = ALL_WAYS
        self.predict_enable = True
        self.parity_inject = False
        self.counters = [0] * COUNTERS
        self.walk = None
        self.walk_packet = None

    # Counters and answers

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK

    def answer(self, packet, opcode, data=0, **prediction):
        self.cluster.answers.append(
            Answer(packet.src, packet.id, opcode, data, self.index, **prediction))

    def send(self, opcode, line, kind, entry, data=0):
        fabric_id = (self.index << 3) | (kind << 2) | entry
        self.cluster.fabric_requests.append(FabricRequest(opcode, line, fabric_id, data))

    # Tag writes

    def write_tag(self, set_index, way, tag, valid, dirty):
        parity = even_parity(tag, valid, dirty)
        if self.parity_inject:
            parity ^= 1
            self.parity_inject = False
        self.tags[set_index][way] = TagEntry(tag, valid, dirty, parity)

        for core in range(CORES):
            entry = self.lookahead[core]
            if entry is not None and entry.set == set_index and entry.way == way:
                self.lookahead[core] = None

        # A tag write between a probe and its issue cancels the pending result
        if self.head_probe is not None and self.head_probe.set == set_index:
            self.head_probe = None

    # Replacement

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        node = 0
        for level in range(3):
            direction = (way >> (2 - level)) & 1
            if direction:
                bits &= ~(1 << node)
            else:
                bits |= 1 << node
            node = 2 * node + 1 + direction
        self.plru[set_index] = bits

    def victim(self, set_index):
        for way in range(WAYS):
            if self.way_enable >> way & 1 and not self.tags[set_index][way].valid:
                return way
        bits = self.plru[set_index]
        node = 0
        low = 0
        size = WAYS
        for level in range(3):
            size //= 2
            direction = bits >> node & 1
            half = ((1 << size) - 1) << (low + direction * size)
            if not self.way_enable & half:
                direction ^= 1
            low += direction * size
            node = 2 * node + 1 + direction
        return low

    def lookup(self, line):
        set_index = set_of(line)
        tag = tag_of(line)
        for way in range(WAYS):
            entry = self.tags[set_index][way]
            if entry.valid and entry.tag == tag and entry.parity_good():
                return way
        return None

    # Probe of the head packet's next line

    def probe_head(self):
        self.head_probe = None
        if not self.queue:
            return
        packet = self.queue[0]
        if packet.opcode != READ:
            return
        set_index = set_of(packet.addr)
        if set_index == SETS - 1:
            return
        next_line = packet.addr + 1
        self.head_probe = Probe(next_line, set_index + 1, self.lookup(next_line))

    # Hold rules

    def held(self, packet):
        if self.walk is not None:
            return True
        busy_fill = [entry for entry in self.fill if entry is not None]
        busy_evict = [entry for entry in self.evict if entry is not None]
        if packet.opcode == CONFIG_WRITE and (busy_fill or busy_evict):
            return True
        if packet.opcode in (READ, WRITE):
            if None not in self.fill_entries(packet) or len(busy_evict) == self.fb_lines:
                return True
            set_index = set_of(packet.addr)
            if any(set_of(entry.line) == set_index for entry in busy_fill):
                return True
            if any(entry.line == packet.addr for entry in busy_evict):
                return True
        return False

    def free_entry(self, entries):
        return entries.index(None)

    def fill_entries(self, packet):
        if packet.opcode == WRITE:
            return self.fill
        return self.fill[:self.fb_lines]

    def free_fill_entry(self, packet):
        if packet.opcode == WRITE and self.fill[self.fb_lines] is None:
            return self.fb_lines
        return self.free_entry(self.fill)

    # Issue

    def run(self):
        progress = False
        while True:
            if self.walk is not None:
                if not self.step_walk():
                    return progress
                progress = True
                continue
            if not self.queue or self.held(self.queue[0]):
                return progress
            packet = self.queue.popleft()
            probe = self.head_probe
            self.issue(packet, probe)
            self.probe_head()
            progress = True

    def issue(self, packet, probe):
        if packet.opcode == CONFIG_WRITE:
            self.configure(packet)
            return
        if packet.opcode == CONFIG_READ:
            self.answer(packet, CONFIG_DATA, self.config_data(), mask=config_mask())
            return

        self.count(ACCESSES)
        line = packet.addr
        set_index = set_of(line)

        # Prediction, then the pending probe result becomes the core's entry
        entry = self.lookahead[packet.src]
        if not self.predict_enable:
            source = PREDICTOR_OFF
            predicted = None
        elif entry is not None and entry.line == line:
            source = LOOKAHEAD
            predicted = entry.way
        else:
            source = MRU
            predicted = self.mru[set_index]
        if probe is not None:
            self.lookahead[packet.src] = probe if probe.way is not None else None

        if self.way_enable == 0:
            self.pass_through(packet)
            return

        bad = [way for way in range(WAYS) if not self.tags[set_index][way].parity_good()]
        if bad:
            for way in bad:
                old = self.tags[set_index][way]
                self.write_tag(set_index, way, old.tag, False, False)
                self.count(PARITY_ERRORS)
            self.answer(packet, ERROR)
            return

        way = self.lookup(line)
        if way is None:
            self.count(MISSES)
            self.miss(packet)
            return

        self.count(HITS)
        self.mru[set_index] = way
        self.touch(set_index, way)
        if packet.opcode == WRITE:
            self.data[set_index][way] = packet.data & LINE_MASK
            if not self.tags[set_index][way].dirty:
                self.write_tag(set_index, way, tag_of(line), True, True)
            self.answer(packet, WRITE_ACK)
            return

        right = predicted == way
        if source == LOOKAHEAD and not right:
            raise ModelError(f"look-ahead predicted way {predicted} for line {line:#x} in way {way}")
        if source == LOOKAHEAD and right:
            self.count(LOOKAHEAD_HITS)
        elif source == MRU and right:
            self.count(MRU_HITS)
        else:
            self.count(REPLAYS)
        self.answer(packet, READ_DATA, self.data[set_index][way], prediction=source,
                    predicted_way=predicted, hit_way=way, predicted_right=right)

    def miss(self, packet):
        line = packet.addr
        set_index = set_of(line)
        way = self.victim(set_index)
        old = self.tags[set_index][way]
        if old.valid and old.dirty:
            entry = self.free_entry(self.evict)
            victim_line = line_address(self.index, old.tag, set_index)
            victim_data = self.data[set_index][way]
            self.evict[entry] = EvictEntry(victim_line, victim_data)
            self.send(WRITEBACK, victim_line, EVICT_KIND, entry, victim_data)
            self.count(WRITEBACKS)

        if packet.opcode == WRITE:
            self.data[set_index][way] = packet.data & LINE_MASK
            self.write_tag(set_index, way, tag_of(line), True, True)
            self.mru[set_index] = way
            self.touch(set_index, way)
            self.answer(packet, WRITE_ACK)
            return

        # The victim's tag stays until the fill replaces it
        entry = self.free_entry(self.fill)
        self.fill[entry] = FillEntry(packet, line, way)
        self.send(REFILL_READ, line, FILL_KIND, entry)

    def pass_through(self, packet):
        self.count(MISSES)
        fill_entry = self.free_fill_entry(packet)
        self.fill[fill_entry] = FillEntry(packet, packet.addr, None)
        if packet.opcode == READ:
            self.send(REFILL_READ, packet.addr, FILL_KIND, fill_entry)
            return
        evict_entry = self.free_entry(self.evict)
        self.evict[evict_entry] = EvictEntry(packet.addr, packet.data & LINE_MASK, packet)
        self.send(WRITEBACK, packet.addr, EVICT_KIND, evict_entry, packet.data & LINE_MASK)
        self.count(WRITEBACKS)

    # Fabric answers

    def refill(self, entry_index, data):
        entry = self.fill[entry_index]
        if entry is None or entry.packet.opcode != READ:
            raise ModelError(f"slice {self.index}: refill for idle fill entry {entry_index}")
        self.fill[entry_index] = None
        data &= LINE_MASK
        if entry.way is not None:
            set_index = set_of(entry.line)
            self.data[set_index][entry.way] = data
            self.write_tag(set_index, entry.way, tag_of(entry.line), True, False)
            self.mru[set_index] = entry.way
            self.touch(set_index, entry.way)
        self.answer(entry.packet, READ_DATA, data)

    def writeback_ack(self, entry_index):
        entry = self.evict[entry_index]
        if entry is None:
            raise ModelError(f"slice {self.index}: acknowledge for idle eviction entry {entry_index}")
        self.evict[entry_index] = None
        if entry.packet is not None:
            for index, fill in enumerate(self.fill):
                if fill is not None and fill.packet is entry.packet:
                    self.fill[index] = None
            self.answer(entry.packet, WRITE_ACK)

    # Configuration

    def config_data(self):
        data = self.way_enable | int(self.predict_enable) << 8 | int(self.parity_inject) << 9
        for index, value in enumerate(self.counters):
            data |= value << (32 + 24 * index)
        return data

    def configure(self, packet):
        old_enable = self.way_enable
        self.way_enable = packet.data & ALL_WAYS
        self.predict_enable = bool(packet.data >> 8 & 1)
        self.parity_inject = bool(packet.data >> 9 & 1)
        if packet.data >> 10 & 1:
            self.counters = [0] * COUNTERS
        if old_enable & ~self.way_enable:
            self.walk = Walk(ALL_WAYS & ~self.way_enable)
            self.walk_packet = packet
            return
        self.answer(packet, CONFIG_ACK)

    def step_walk(self):
        walk = self.walk
        while walk.set < SETS:
            set_index = walk.set
            way = walk.way
            if walk.ways >> way & 1:
                entry = self.tags[set_index][way]
                if not entry.parity_good():
                    self.write_tag(set_index, way, entry.tag, False, False)
                    self.count(PARITY_ERRORS)
                elif entry.valid:
                    if entry.dirty:
                        if None not in self.evict:
                            return False
                        index = self.free_entry(self.evict)
                        line = line_address(self.index, entry.tag, set_index)
                        data = self.data[set_index][way]
                        self.evict[index] = EvictEntry(line, data)
                        self.send(WRITEBACK, line, EVICT_KIND, index, data)
                        self.count(WRITEBACKS)
                    self.write_tag(set_index, way, entry.tag, False, False)
            walk.way += 1
            if walk.way == WAYS:
                walk.way = 0
                walk.set += 1
        self.walk = None
        self.answer(self.walk_packet, CONFIG_ACK)
        self.walk_packet = None
        return True


class ClusterLlc:
    """Eight slices fed in cl_req order, with the fabric answering by id or by line."""

    def __init__(self, fb_lines=2):
        self.fb_lines = fb_lines
        self.answers = []
        self.fabric_requests = []
        self.slices = [Slice(index, fb_lines, self) for index in range(SLICES)]

    def reset(self):
        self.answers = []
        self.fabric_requests = []
        for slice_model in self.slices:
            slice_model.reset()

    def request(self, opcode, addr, src, id, data=0):
        if opcode in (CONFIG_WRITE, CONFIG_READ):
            target = self.slices[addr & 7]
        else:
            target = self.slices[slice_of(addr)]
        target.queue.append(Packet(opcode, addr, src, id, data))
        if len(target.queue) == 1:
            target.probe_head()
        target.run()

    def fabric_response(self, fabric_id, opcode, data=0, addr=None):
        """Apply a fabric answer. With addr, the entry is found by its line, so the
        model need not number its buffer entries as the RTL does."""
        target = self.slices[fabric_id >> 3]
        kind = fabric_id >> 2 & 1
        entry = fabric_id & 3
        if addr is not None:
            entries = target.fill if kind == FILL_KIND else target.evict
            matches = [index for index, item in enumerate(entries) if item is not None and item.line == addr]
            if len(matches) != 1:
                raise ModelError(f"slice {target.index}: no single buffer entry holds line {addr:#x}")
            entry = matches[0]
        if entry >= self.fb_lines:
            raise ModelError(f"fabric id {fabric_id:#x} names no buffer entry")
        if opcode == REFILL_DATA and kind == FILL_KIND:
            target.refill(entry, data)
        elif opcode == WRITEBACK_ACK and kind == EVICT_KIND:
            target.writeback_ack(entry)
        else:
            raise ModelError(f"fabric opcode {opcode} does not match id {fabric_id:#x}")
        target.run()

    def take_answers(self):
        answers = self.answers
        self.answers = []
        return answers

    def take_fabric_requests(self):
        requests = self.fabric_requests
        self.fabric_requests = []
        return requests

    def counters(self, slice_index):
        return list(self.slices[slice_index].counters)


@dataclass
class Memory:
    """Fabric memory that answers the model's fabric requests in order or by choice."""

    lines: dict = field(default_factory=dict)

    def serve(self, model, request):
        if request.opcode == WRITEBACK:
            self.lines[request.addr] = request.data
            model.fabric_response(request.id, WRITEBACK_ACK, addr=request.addr)
        else:
            model.fabric_response(request.id, REFILL_DATA, self.lines.get(request.addr, 0), addr=request.addr)

    def drain(self, model):
        while model.fabric_requests:
            self.serve(model, model.fabric_requests.pop(0))
