#!/usr/bin/env python3
import argparse
import sys

# SIZES
WINDOW_ENTRIES = 64
SLOTS = 4
POSITIONS = 8
LANES = 8
TABLES = 4
TABLE_BANKS = 2
BASE_BANKS = 4
ROWS = 256
BUFFER_ROWS = 4
VALIDATION_DEPTH = 4
HIGH_HALF_ENTRIES = 32
TRAINING_TIMEOUT = 48
SWEEP_CYCLES = 256
INIT_LINES = 260
ACCEPT_DELAY = 2
RING_APPLY_DELAY = 560
LFSR_SEED = 0xACE1
FAILURE_ENTRIES = 32
ACCURACY_ROWS = 32
REQUEST_QUEUE = 8

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

PROVIDER_BASE = 4
PROVIDER_NONE = 5

FREE = 0
WAITING = 1
TRAINING = 2

FLUSH_FIRST = 'first'
FLUSH_PARTIAL = 'partial'
FLUSH_ALL = 'all'
FLUSH_NONE = 'none'


# ARITHMETIC
def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fold(value, width):
    folded = 0
    while value:
        folded ^= value & ((1 << width) - 1)
        value >>= width
    return folded


def miss_confidence(confidence, threshold):
    if confidence >= threshold:
        return threshold - 1 if threshold > 0 else 0
    if confidence <= 1:
        return 0
    return confidence - 1


def latency_class(latency):
    if latency <= 12:
        return 0
    if latency <= 20:
        return 1
    if latency <= 32:
        return 2
    return 3


def rotate_left16(value, amount):
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def lfsr_next(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


def high_half_is_sign(value):
    high = value >> 32
    return high == (MASK32 if (value >> 31) & 1 else 0)


# CONFIGURATION
RING_FIELDS = (
    ('hist_length0', 0, 7, 4),
    ('hist_length1', 7, 7, 12),
    ('hist_length2', 14, 7, 32),
    ('hist_length3', 21, 7, 64),
    ('table_enable', 28, 4, 0xF),
    ('conf_threshold', 32, 3, 4),
    ('odds0', 35, 4, 8),
    ('odds1', 39, 4, 4),
    ('odds2', 43, 4, 2),
    ('odds3', 47, 4, 0),
    ('accuracy_threshold', 51, 4, 4),
    ('predict_enable', 55, 1, 1),
)


def ring_word(**fields):
    word = 0
    for name, low, width, default in RING_FIELDS:
        value = fields.pop(name, default)
        if value >> width:
            raise ValueError('%s does not fit %d bits' % (name, width))
        word |= value << low
    if fields:
        raise ValueError('unknown ring fields %s' % sorted(fields))
    return word


DEFAULT_RING = ring_word()


class Config:
    def __init__(self, word=DEFAULT_RING):
        self.word = word & ((1 << 56) - 1)
        values = {}
        for name, low, width, _default in RING_FIELDS:
            values[name] = (self.word >> low) & ((1 << width) - 1)
        self.hist_length = [min(values['hist_length%d' % t], 64) for t in range(TABLES)]
        self.table_enable = values['table_enable']
        self.threshold = values['conf_threshold']
        self.odds = [min(values['odds%d' % c], 8) for c in range(4)]
        self.accuracy_threshold = values['accuracy_threshold']
        self.predict_enable = values['predict_enable']

    def enabled(self, table):
        return (self.table_enable >> table) & 1 == 1


# HASHING
def block_number(address):
    return (address >> 5) & ((1 << 43) - 1)


def signature_of(address):
    block = block_number(address)
    return (block & 0xFFFF) ^ ((block >> 16) & 0xFFFF) ^ ((block >> 32) & 0x7FF)


def base_index_of(address):
    block = block_number(address)
    return (block & 0x3FF) ^ ((block >> 10) & 0x3FF)


def table_index_and_tag(address, history, length):
    block = block_number(address)
    length = min(length, 64)
    folded_history = history & ((1 << length) - 1)
    index = (block & 0x1FF) ^ ((block >> 9) & 0x1FF) ^ fold(folded_history, 9)
    tag = ((block >> 9) & 0xFFF) ^ ((block >> 21) & 0xFFF) ^ fold(folded_history, 12)
    return index, tag


# TABLE ENTRIES
class TableSlot:
    __slots__ = ('valid', 'offset', 'mode', 'pointer', 'stride', 'confidence', 'last')

    def __init__(self):
        self.valid = 0
        self.offset = 0
        self.mode = 0
        self.pointer = 0
        self.stride = 0
        self.confidence = 0
        self.last = 0

    def copy(self):
        other = TableSlot()
        for name in TableSlot.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def effective_stride(self):
        if self.mode == 0:
            return sign_extend(self.stride, 8)
        return sign_extend((self.pointer << 8) | self.stride, 13)


class TableEntry:
    __slots__ = ('tag', 'slots')

    def __init__(self, tag=0):
        self.tag = tag
        self.slots = [TableSlot() for _ in range(SLOTS)]

    def copy(self):
        other = TableEntry(self.tag)
        other.slots = [slot.copy() for slot in self.slots]
        return other

    @classmethod
    def unpack(cls, tag_map, values, strides):
        entry = cls(tag_map & 0xFFF)
        for number, slot in enumerate(entry.slots):
            slot.valid = (tag_map >> (12 + 4 * number)) & 1
            slot.offset = (tag_map >> (13 + 4 * number)) & 7
            slot.mode = (tag_map >> (28 + number)) & 1
            slot.last = (values >> (32 * number)) & MASK32
            field = (strides >> (16 * number)) & 0xFFFF
            slot.pointer = field >> 11
            slot.stride = (field >> 3) & 0xFF
            slot.confidence = field & 7
        return entry

    def pack(self):
        tag_map = self.tag & 0xFFF
        values = 0
        strides = 0
        for number, slot in enumerate(self.slots):
            tag_map |= slot.valid << (12 + 4 * number)
            tag_map |= slot.offset << (13 + 4 * number)
            tag_map |= slot.mode << (28 + number)
            values |= (slot.last & MASK32) << (32 * number)
            field = (slot.pointer << 11) | (slot.stride << 3) | slot.confidence
            strides |= field << (16 * number)
        return tag_map, values, strides


# PARTITION
class TableRequest:
    __slots__ = ('wid', 'allocate', 'mapped', 'offset', 'update', 'stale', 'value', 'mode',
                 'pointer', 'correct', 'increment')

    def __init__(self, wid, allocate):
        self.wid = wid
        self.allocate = allocate
        self.mapped = [0] * SLOTS
        self.offset = [0] * SLOTS
        self.update = [0] * SLOTS
        self.stale = [0] * SLOTS
        self.value = [0] * SLOTS
        self.mode = [0] * SLOTS
        self.pointer = [0] * SLOTS
        self.correct = [0] * SLOTS
        self.increment = [0] * SLOTS


class Merge:
    __slots__ = ('request', 'index', 'tag', 'row', 'data', 'waited')

    def __init__(self, request, index, tag, row, data):
        self.request = request
        self.index = index
        self.tag = tag
        self.row = row        # buffer row to merge into, or None for a new row
        self.data = data      # entry read from the bank, for a new row
        self.waited = False   # came from the request queue


class Waiting:
    __slots__ = ('request', 'index', 'tag', 'counted')

    def __init__(self, request, index, tag):
        self.request = request
        self.index = index
        self.tag = tag
        self.counted = False  # lookups count it from its second cycle in the queue


class Partition:
    def __init__(self, number, queue_entries=REQUEST_QUEUE):
        self.number = number
        self.queue_entries = queue_entries
        self.queue = []
        self.drops_queue = 0
        self.request_lines = []
        self.tag_map = [[0] * ROWS for _ in range(TABLE_BANKS)]
        self.values = [[0] * ROWS for _ in range(TABLE_BANKS)]
        self.strides = [[0] * ROWS for _ in range(TABLE_BANKS)]
        self.record = [(0, 0)] * WINDOW_ENTRIES
        self.buffer = [None] * BUFFER_ROWS
        self.request = None
        self.merge = None
        self.drops_bank = 0
        self.drops_full = 0
        self.discards = 0
        self.requests = 0
        self.drop_lines = []
        self.line = 0

    def reset(self):
        for bank in range(TABLE_BANKS):
            self.tag_map[bank] = [0] * ROWS
            self.values[bank] = [0] * ROWS
            self.strides[bank] = [0] * ROWS
        self.buffer = [None] * BUFFER_ROWS
        self.request = None
        self.merge = None
        self.queue = []

    def drops(self):
        return self.drops_bank + self.drops_full + self.drops_queue

    def read_row(self, index):
        bank = index & 1
        row = index >> 1
        return TableEntry.unpack(self.tag_map[bank][row], self.values[bank][row],
                                 self.strides[bank][row])

    def write_row(self, index, entry):
        bank = index & 1
        row = index >> 1
        self.tag_map[bank][row], self.values[bank][row], self.strides[bank][row] = entry.pack()

    def buffered_row(self, index):
        for number, item in enumerate(self.buffer):
            if item is not None and item[0] == index:
                return number
        return None

    def cycle(self, lookup2, lookup3, lookup4, enable, threshold, sweeping, incoming):
        number = self.number
        busy = [sweeping] * TABLE_BANKS

        # S3 BANK READ
        if lookup3 is not None and not sweeping:
            index = lookup3.index[number]
            lookup3.table_read[number] = self.read_row(index)
            busy[index & 1] = True

        # R1 MERGE
        entering = self.finish_merge(threshold)

        # R0 SOURCE
        used_row = None
        next_merge = None
        arriving = None
        selected = None
        if self.request is not None and not sweeping:
            index, tag = self.record[self.request.wid]
            arriving = Waiting(self.request, index, tag)
        if self.queue_entries == 0:
            if arriving is not None:
                next_merge, reason = self.find_source(arriving, lookup3, busy, entering)
                if reason == 'bank':
                    self.drops_bank += 1
                    self.drop_lines.append(self.line)
                elif reason == 'full':
                    self.drops_full += 1
                    self.drop_lines.append(self.line)
        else:
            # The oldest request with a source goes on, and none passes an older one of its row.
            candidates = self.queue + ([arriving] if arriving is not None else [])
            for position, item in enumerate(candidates):
                if any(older.index == item.index for older in candidates[:position]):
                    continue
                next_merge, _reason = self.find_source(item, lookup3, busy, entering)
                if next_merge is not None:
                    next_merge.waited = item is not arriving
                    selected = item
                    break
        if next_merge is not None and next_merge.row is not None:
            used_row = next_merge.row

        # WRITE-BACK
        freed = []
        for bank in range(TABLE_BANKS):
            if busy[bank]:
                continue
            for row, item in enumerate(self.buffer):
                if item is None or (item[0] & 1) != bank or row == used_row:
                    continue
                self.write_row(item[0], item[1])
                if entering is None or entering[0] != row:
                    freed.append(row)
                break

        # S4 SEARCH AND COMPARE
        if lookup4 is not None:
            self.compare(lookup4, enable, sweeping)

        # END OF CYCLE
        for row in freed:
            self.buffer[row] = None
        if entering is not None:
            self.buffer[entering[0]] = (entering[1], entering[2])
        self.merge = next_merge
        if self.queue_entries:
            if selected is not None and selected is not arriving:
                self.queue.remove(selected)
            for item in self.queue:
                item.counted = True
            if arriving is not None and selected is not arriving:
                if len(self.queue) < self.queue_entries:
                    self.queue.append(arriving)
                else:
                    self.drops_queue += 1
                    self.drop_lines.append(self.line)
        if lookup2 is not None:
            self.record[lookup2.wid] = (lookup2.index[number], lookup2.tag[number])
        self.request = incoming
        if incoming is not None:
            self.requests += 1
            self.request_lines.append(self.line)

    def find_source(self, item, lookup3, busy, entering):
        request, index, tag = item.request, item.index, item.tag
        held = self.buffered_row(index)
        if held is not None:
            return Merge(request, index, tag, held, None), None
        if entering is not None and entering[3] and entering[1] == index:
            return Merge(request, index, tag, entering[0], None), None

        data = None
        reads = False
        if not request.allocate:
            if lookup3 is not None and lookup3.index[self.number] == index:
                data = lookup3.table_read[self.number]
            elif not busy[index & 1]:
                reads = True
            else:
                return None, 'bank'

        # A request without a row makes no training read, so its bank can write back.
        free = self.buffer.count(None)
        if entering is not None and entering[3]:
            free -= 1
        if free <= 0:
            return None, 'full'
        if reads:
            busy[index & 1] = True
            data = self.read_row(index)
        return Merge(request, index, tag, None, data), None

    def finish_merge(self, threshold):
        merge = self.merge
        if merge is None:
            return None
        request = merge.request
        if merge.row is not None:
            row = merge.row
            source = self.buffer[row][1]
            new = False
        else:
            row = self.buffer.index(None)
            source = merge.data
            new = True

        if request.allocate:
            entry = TableEntry(merge.tag)
            for number in range(SLOTS):
                if request.mapped[number] and not request.stale[number]:
                    entry.slots[number] = start_slot(request, number)
            return (row, merge.index, entry, new)

        if source.tag != merge.tag:
            self.discards += 1
            return None
        entry = source.copy()
        for number in range(SLOTS):
            slot = entry.slots[number]
            if not request.mapped[number]:
                entry.slots[number] = TableSlot()
            elif slot.valid and slot.offset == request.offset[number]:
                if request.update[number]:
                    update_slot(slot, request, number, threshold)
                elif request.stale[number]:
                    if slot.confidence == 0:
                        entry.slots[number] = TableSlot()
                    else:
                        slot.confidence = miss_confidence(slot.confidence, threshold)
            elif not request.stale[number]:
                entry.slots[number] = start_slot(request, number)
            else:
                entry.slots[number] = TableSlot()
        return (row, merge.index, entry, new)

    def waiting_instances(self, index, tag):
        count = sum(1 for item in self.queue if item.counted and item.index == index and item.tag == tag)
        merge = self.merge
        if merge is not None and merge.waited and merge.index == index and merge.tag == tag:
            count += 1
        return count

    def compare(self, lookup, enable, sweeping):
        number = self.number
        index = lookup.index[number]
        held = self.buffered_row(index)
        entry = self.buffer[held][1] if held is not None else lookup.table_read[number]
        hit = enable and not sweeping and entry is not None and entry.tag == lookup.tag[number]
        if not hit:
            lookup.table_out[number] = None
            return
        # requests of the row that wait in the partition are still in flight
        count = lookup.count + self.waiting_instances(index, lookup.tag[number])
        slots = []
        for slot in entry.slots:
            value = (slot.last + count * slot.effective_stride()) & MASK32
            slots.append((slot.valid, slot.offset, value, slot.mode, slot.pointer, slot.confidence))
        lookup.table_out[number] = slots


def start_slot(request, number):
    slot = TableSlot()
    slot.valid = 1
    slot.offset = request.offset[number]
    if request.update[number]:
        slot.last = request.value[number]
        slot.mode = request.mode[number]
        slot.pointer = request.pointer[number] if slot.mode == 0 else 0
    else:
        slot.mode = 1
    return slot


def update_slot(slot, request, number, threshold):
    new_value = request.value[number]
    mode = request.mode[number]
    difference = sign_extend((new_value - slot.last) & MASK32, 32)
    width = 8 if mode == 0 else 13
    stride = difference if fits_signed(difference, width) else 0
    slot.mode = mode
    slot.stride = stride & 0xFF
    if mode == 0:
        slot.pointer = request.pointer[number]
    else:
        slot.pointer = (stride >> 8) & 0x1F
    if request.correct[number]:
        if request.increment[number]:
            slot.confidence = min(7, slot.confidence + 1)
    else:
        slot.confidence = miss_confidence(slot.confidence, threshold)
    slot.last = new_value


# BASE TABLE
class BaseTable:
    def __init__(self):
        self.banks = [[0] * ROWS for _ in range(BASE_BANKS)]
        self.write = None
        self.writes_lost = 0

    def reset(self):
        self.banks = [[0] * ROWS for _ in range(BASE_BANKS)]
        self.write = None

    def cycle(self, lookup3, sweeping, load):
        busy_bank = None
        if lookup3 is not None and not sweeping:
            index = lookup3.base_index
            lookup3.base_word = self.banks[index & 3][index >> 2]
            busy_bank = index & 3
        if self.write is not None and not sweeping and (self.write[0] & 3) != busy_bank:
            index, word = self.write
            self.banks[index & 3][index >> 2] = word
            self.write = None
        if load is not None:
            if self.write is not None:
                self.writes_lost += 1
            self.write = load


def base_slots(word):
    slots = []
    for number in range(SLOTS):
        field = (word >> (32 * number)) & MASK32
        confidence = (field >> 26) & 7
        value = sign_extend(field & 0x3FFFFFF, 26) & MASK64
        slots.append((1 if confidence else 0, field >> 29, value, confidence))
    return slots


# SHARED TRAINING STATE
class HighHalfBuffer:
    def __init__(self):
        self.valid = [0] * HIGH_HALF_ENTRIES
        self.value = [0] * HIGH_HALF_ENTRIES
        self.pointer = 0

    def find(self, high):
        for number in range(HIGH_HALF_ENTRIES):
            if self.valid[number] and self.value[number] == high:
                return number
        return None


class FailureList:
    def __init__(self, entries):
        self.entries = entries
        self.valid = [0] * entries
        self.signature = [0] * entries
        self.count = [0] * entries
        self.pointer = 0

    def find(self, signature):
        for number in range(self.entries):
            if self.valid[number] and self.signature[number] == signature:
                return number
        return None

    def mispredicted(self, signature):
        number = self.find(signature)
        if number is None:
            number = self.pointer
            self.valid[number] = 1
            self.signature[number] = signature
            self.pointer = (self.pointer + 1) % self.entries
        self.count[number] = 3

    def confirmed(self, signature):
        number = self.find(signature)
        if number is None:
            return
        if self.count[number] == 1:
            self.valid[number] = 0
            self.count[number] = 0
        else:
            self.count[number] -= 1


# WINDOW
class WindowEntry:
    def __init__(self):
        self.signature = 0
        self.clear()

    # A free entry keeps its signature until it is allocated again.
    def clear(self):
        self.state = FREE
        self.stamp = 0
        self.base_index = 0
        self.predicted = False
        self.provider = PROVIDER_NONE
        self.mapped = [0] * SLOTS
        self.offset = [0] * SLOTS
        self.delivered = [0] * SLOTS
        self.confidence = [0] * SLOTS
        self.confident = [0] * SLOTS
        self.validated = [0] * SLOTS
        self.untrained = [0] * SLOTS
        self.latency_class = [0] * SLOTS

    def snapshot(self, wid, results, values):
        copy = WindowEntry()
        copy.__dict__.update({name: (list(value) if isinstance(value, list) else value)
                              for name, value in self.__dict__.items()})
        copy.wid = wid
        copy.results = results
        copy.values = values
        return copy

    def ready(self, cycle):
        if (cycle - self.stamp) % 64 >= TRAINING_TIMEOUT:
            return True
        return all(self.mapped[s] and (self.validated[s] or self.untrained[s]) for s in range(SLOTS))


class Flush:
    def __init__(self, kind, target, start=0, occupancy=0, distance=0, all_held=False):
        self.all_held = all_held
        self.kind = kind
        self.target = target
        self.start = start
        self.occupancy = occupancy
        self.distance = distance

    def everything(self):
        return self.kind in (FLUSH_FIRST, FLUSH_ALL)

    def discards(self, wid):
        if self.kind == FLUSH_NONE:
            return False
        if self.kind != FLUSH_PARTIAL:
            return True
        position = (wid - self.start) % WINDOW_ENTRIES
        return self.distance <= position < self.occupancy

    def kills_selection(self):
        return self.everything() or (self.kind == FLUSH_PARTIAL and self.distance == 0)


class BufferedResult:
    __slots__ = ('valid', 'wid', 'result', 'latency_class')

    def __init__(self, wid, result, latency_class):
        self.valid = True
        self.wid = wid
        self.result = result
        self.latency_class = latency_class


# PIPELINE RECORD
class Lookup:
    def __init__(self, line, wid, address, count, blocked, init):
        self.line = line
        self.wid = wid
        self.signature = signature_of(address)
        self.base_index = base_index_of(address)
        self.count = count
        self.blocked = blocked
        self.init = init
        self.index = [0] * TABLES
        self.tag = [0] * TABLES
        self.rolled = False
        self.killed = False
        self.table_read = [None] * TABLES
        self.table_out = [None] * TABLES
        self.base_word = 0
        self.provider = PROVIDER_NONE
        self.selected = None
        self.expanded = None


class Predictor:
    def __init__(self, failure_entries=FAILURE_ENTRIES, trace=None, queue_entries=REQUEST_QUEUE):
        if not 32 <= failure_entries <= 96:
            raise ValueError('FAILURE_ENTRIES must be 32 to 96')
        self.failure_entries = failure_entries
        self.trace = trace
        self.line = 0
        self.in_reset = True
        self.accept_line = 1 + ACCEPT_DELAY
        self.pending_configs = []
        self.figures = {
            'lookups': 0,
            'results_sampled': 0,
            'results_live': 0,
            'vbuf_drops': 0,
            'trainings': 0,
        }
        self.answers = {}
        self.vbuf_drop_lines = []
        self.classes_validated = [0] * 4
        self.increments_granted = [0] * 4
        self.partitions = [Partition(t, queue_entries) for t in range(TABLES)]
        self.base = BaseTable()
        self.reset_core()

    # RESET
    def reset_core(self):
        self.config = Config()
        self.entries = [WindowEntry() for _ in range(WINDOW_ENTRIES)]
        self.memory = [[0] * WINDOW_ENTRIES for _ in range(SLOTS)]
        self.delivered_memory = [[0] * WINDOW_ENTRIES for _ in range(SLOTS)]
        self.train_pointer = 0
        self.alloc_pointer = 0
        self.occupancy = 0
        self.synchronized = False
        self.fifos = [[] for _ in range(SLOTS)]
        self.stages = [None] * 9
        self.training = None
        self.requests = [None] * TABLES
        self.high_half = HighHalfBuffer()
        self.failure = FailureList(self.failure_entries)
        self.accuracy = [[8] * 4 for _ in range(ACCURACY_ROWS)]
        self.rollback = [None] * WINDOW_ENTRIES
        self.lfsr = LFSR_SEED
        self.cycle_count = 0
        self.outputs = (0, 0, 0)
        self.output_lookup = None
        for partition in self.partitions:
            partition.reset()
        self.base.reset()

    def log(self, text):
        if self.trace is not None:
            self.trace.write('%d %s\n' % (self.line, text))

    # ONE LINE
    def step(self, line):
        self.line += 1
        if line.ring:
            self.pending_configs.append((self.line + RING_APPLY_DELAY, line.ring))

        if not line.core_rst_n:
            if not self.in_reset:
                self.log('core reset')
            self.in_reset = True
            self.reset_core()
            return self.outputs
        if self.in_reset:
            self.in_reset = False
            self.accept_line = self.line + ACCEPT_DELAY
        if self.line < self.accept_line:
            return self.outputs
        if self.line == self.accept_line:
            self.lfsr = LFSR_SEED
            self.cycle_count = 0
            self.init_until = self.line + INIT_LINES
            self.sweep_until = self.line + SWEEP_CYCLES

        applied = [item for item in self.pending_configs if item[0] <= self.line]
        if applied:
            self.config = Config(applied[-1][1])
            self.pending_configs = [item for item in self.pending_configs if item[0] > self.line]
            self.log('configuration %014x' % self.config.word)

        outputs = self.outputs
        if self.output_lookup is not None and outputs[0]:
            self.answers[self.output_lookup] = self.line
        self.cycle(line)
        return outputs

    def cycle(self, line):
        config = self.config
        now = self.cycle_count % 64
        sweeping = self.line < self.sweep_until

        flush = self.decode_flush(line)
        selection = self.select(now, flush)
        claims, untrained, arrivals = self.validate(line, now, selection, flush)
        writes = self.drain_buffers(arrivals, selection, flush, untrained)
        lookup = self.first_stage(line, flush, config)

        if flush is not None:
            for stage in range(2, 9):
                pending = self.stages[stage]
                if pending is not None and not pending.killed and flush.discards(pending.wid):
                    pending.killed = True

        self.select_provider(self.stages[6])
        self.expand(self.stages[7], config)
        outputs, update = self.align(self.stages[8], config)

        training_effects = None
        if self.training is not None and not (flush is not None and flush.everything()):
            training_effects = self.train(self.training, config)

        for table, partition in enumerate(self.partitions):
            partition.line = self.line
            partition.cycle(self.stages[2], self.stages[3], self.stages[4], config.enabled(table),
                            config.threshold, sweeping, self.requests[table])
        base_load = training_effects['base'] if training_effects else None
        self.base.cycle(self.stages[3], sweeping, base_load)

        self.commit_window(flush, selection, claims, untrained, writes, update, lookup, now)
        if training_effects is not None:
            self.commit_training(training_effects)
            self.requests = training_effects['requests']
        else:
            self.requests = [None] * TABLES

        self.training = selection
        self.outputs = outputs
        self.output_lookup = self.stages[8].line if outputs[0] else None
        self.stages = [None, None, lookup] + self.stages[2:8]
        self.lfsr = lfsr_next(self.lfsr)
        self.cycle_count += 1

    # FLUSH
    def decode_flush(self, line):
        if not line.flush_valid:
            return None
        target = line.flush_wid
        distance = (target - self.train_pointer) % WINDOW_ENTRIES
        if not self.synchronized:
            flush = Flush(FLUSH_FIRST, target)
        elif line.flush_all:
            flush = Flush(FLUSH_ALL, target, self.train_pointer, all_held=True)
        elif target == self.alloc_pointer:
            flush = Flush(FLUSH_NONE, target)
        elif distance <= self.occupancy:
            flush = Flush(FLUSH_PARTIAL, target, self.train_pointer, self.occupancy, distance)
        else:
            flush = Flush(FLUSH_ALL, target, self.train_pointer)
        self.log('flush %s to %d distance %d occupancy %d' % (flush.kind, target, flush.distance,
                                                              flush.occupancy))
        return flush

    # T0
    def select(self, now, flush):
        if self.occupancy == 0:
            return None
        entry = self.entries[self.train_pointer]
        if not entry.ready(now):
            return None
        if flush is not None and flush.kills_selection():
            return None
        wid = self.train_pointer
        results = [self.memory[s][wid] for s in range(SLOTS)]
        values = [self.delivered_memory[s][wid] for s in range(SLOTS)]
        return entry.snapshot(wid, results, values)

    # V1
    def validate(self, line, now, selection, flush):
        claims = {}
        untrained = []
        arrivals = [[] for _ in range(SLOTS)]
        seen = set()
        claim_counts = {}
        for lane in range(LANES):
            if not (line.exe_valid >> lane) & 1:
                continue
            self.figures['results_sampled'] += 1
            wid = (line.exe_wid >> (6 * lane)) & 0x3F
            position = (line.exe_slot >> (3 * lane)) & 7
            result = (line.exe_result >> (64 * lane)) & MASK64
            entry = self.entries[wid]
            if not self.synchronized or entry.state != WAITING or not entry.predicted:
                continue
            if selection is not None and selection.wid == wid:
                continue
            if flush is not None and flush.discards(wid):
                continue
            if (wid, position) in seen:
                continue
            seen.add((wid, position))

            slot = None
            for number in range(SLOTS):
                if entry.mapped[number] and entry.offset[number] == position:
                    slot = number
                    break
            if slot is None:
                free = [number for number in range(SLOTS) if not entry.mapped[number]]
                order = claim_counts.get(wid, 0)
                claim_counts[wid] = order + 1
                if order >= len(free):
                    continue
                slot = free[order]
                claims.setdefault(wid, []).append((slot, position))
            self.figures['results_live'] += 1
            arrivals[slot].append(BufferedResult(wid, result, latency_class((now - entry.stamp) % 64)))
        return claims, untrained, arrivals

    def drain_buffers(self, arrivals, selection, flush, untrained):
        writes = []
        for slot in range(SLOTS):
            fifo = self.fifos[slot]
            if fifo:
                head = fifo.pop(0)
                entry = self.entries[head.wid]
                if (head.valid and entry.state == WAITING
                        and not (selection is not None and selection.wid == head.wid)
                        and not (flush is not None and flush.discards(head.wid))):
                    writes.append((slot, head))
            fifo.extend(arrivals[slot])
            while len(fifo) > VALIDATION_DEPTH:
                dropped = fifo.pop()
                untrained.append((dropped.wid, slot))
                self.figures['vbuf_drops'] += 1
                self.vbuf_drop_lines.append(self.line)
                self.log('validation buffer %d drops a result of %d' % (slot, dropped.wid))
            if flush is not None and flush.kind != FLUSH_NONE:
                if flush.everything():
                    fifo.clear()
                else:
                    for item in fifo:
                        if flush.discards(item.wid):
                            item.valid = False
        return writes

    # S1
    def first_stage(self, line, flush, config):
        if not line.fetch_valid or flush is not None:
            return None
        signature = signature_of(line.fetch_addr)
        count = 1
        for entry in self.entries:
            if entry.state != FREE and entry.signature == signature:
                count += 1
        rolled = signature in self.rollback
        blocked = self.failure.find(signature) is not None
        lookup = Lookup(self.line, self.alloc_pointer, line.fetch_addr, count, blocked,
                        self.line < self.init_until)
        lookup.rolled = rolled
        for table in range(TABLES):
            lookup.index[table], lookup.tag[table] = table_index_and_tag(
                line.fetch_addr, line.fetch_hist, config.hist_length[table])
        self.figures['lookups'] += 1
        self.log('lookup %012x id %d count %d%s%s' % (line.fetch_addr, lookup.wid, count,
                                                      ' blocked' if blocked else '',
                                                      ' rolled back' if rolled else ''))
        return lookup

    # S6
    def select_provider(self, lookup):
        if lookup is None:
            return
        provider = PROVIDER_BASE
        for table in range(TABLES - 1, -1, -1):
            if lookup.table_out[table] is not None:
                provider = table
                break
        lookup.provider = provider
        if provider == PROVIDER_BASE:
            lookup.selected = [(valid, offset, value, 0, 0, confidence, True)
                               for valid, offset, value, confidence in base_slots(lookup.base_word)]
        else:
            lookup.selected = [(valid, offset, value, mode, pointer, confidence, False)
                               for valid, offset, value, mode, pointer, confidence
                               in lookup.table_out[provider]]

    # S7
    def expand(self, lookup, config):
        if lookup is None:
            return
        expanded = []
        for valid, offset, value, mode, pointer, confidence, from_base in lookup.selected:
            if not from_base:
                if mode == 0:
                    high = self.high_half.value[pointer]
                else:
                    high = MASK32 if (value >> 31) & 1 else 0
                value = (high << 32) | value
            confident = int(bool(valid) and confidence >= config.threshold)
            expanded.append((valid, offset, value, confidence, confident))
        lookup.expanded = expanded

    # S8
    def align(self, lookup, config):
        if lookup is None or lookup.killed:
            return (0, 0, 0), None
        if lookup.init:
            return (0, 0, 0), ('init', lookup)
        delivered = [0] * SLOTS
        valid_bits = 0
        confident_bits = 0
        values = 0
        unblocked = 0 if lookup.blocked or lookup.rolled else 1
        for position in range(POSITIONS):
            for number, (valid, offset, value, _confidence, confident) in enumerate(lookup.expanded):
                if valid and offset == position:
                    delivered[number] = 1
                    valid_bits |= 1 << position
                    confident_bits |= (confident & unblocked) << position
                    values |= value << (64 * position)
                    break
        if not config.predict_enable:
            outputs = (0, 0, 0)
        else:
            outputs = (valid_bits, confident_bits, values)
        return outputs, ('predicted', lookup, delivered)

    # T1
    def train(self, entry, config):
        effects = {'requests': [None] * TABLES, 'base': None, 'high_half': None,
                   'accuracy': None, 'failure': None, 'rollback': None}
        if any(entry.validated) and all(entry.validated[s] for s in range(SLOTS) if entry.delivered[s]):
            effects['rollback'] = entry.signature
        if entry.provider == PROVIDER_NONE:
            return effects
        self.figures['trainings'] += 1
        results = entry.results
        correct = [0] * SLOTS
        wrong = [0] * SLOTS
        mispredicted = [0] * SLOTS
        confident_wrong = [0] * SLOTS
        for s in range(SLOTS):
            if not entry.validated[s]:
                continue
            correct[s] = int(bool(entry.delivered[s]) and results[s] == entry.values[s])
            wrong[s] = int(bool(entry.delivered[s]) and not correct[s])
            mispredicted[s] = int(not correct[s])
            confident_wrong[s] = int(bool(entry.confident[s]) and not correct[s])

        # HIGH HALF
        mode = [0] * SLOTS
        pointer = [0] * SLOTS
        update = [0] * SLOTS
        allocation = None
        for s in range(SLOTS):
            if not entry.validated[s]:
                continue
            high = results[s] >> 32
            if high_half_is_sign(results[s]):
                mode[s] = 1
                update[s] = 1
                continue
            match = self.high_half.find(high)
            if match is None and allocation is None:
                allocation = (self.high_half.pointer, high)
            if match is None and allocation[1] == high:
                match = allocation[0]
            if match is not None:
                pointer[s] = match
                update[s] = 1
        effects['high_half'] = allocation

        # INCREMENTS
        row = entry.signature % ACCURACY_ROWS
        increment = [0] * SLOTS
        for s in range(SLOTS):
            klass = entry.latency_class[s]
            mask = (1 << config.odds[klass]) - 1
            lucky = (rotate_left16(self.lfsr, 4 * s) & mask) == 0
            increment[s] = int(lucky and self.accuracy[row][klass] >= config.accuracy_threshold)
            if entry.validated[s] and correct[s] and increment[s]:
                self.increments_granted[klass] += 1
            if entry.validated[s]:
                self.classes_validated[klass] += 1

        # ACCURACY
        accuracy = list(self.accuracy[row])
        for klass in range(4):
            right = sum(1 for s in range(SLOTS) if correct[s] and entry.latency_class[s] == klass)
            missed = sum(1 for s in range(SLOTS) if wrong[s] and entry.latency_class[s] == klass)
            accuracy[klass] = max(0, min(15, accuracy[klass] + right - 4 * missed))
        effects['accuracy'] = (row, accuracy)

        # FAILURE LIST
        if any(confident_wrong):
            effects['failure'] = 'mispredicted'
        elif any(entry.validated[s] and entry.confident[s] for s in range(SLOTS)):
            effects['failure'] = 'confirmed'

        # REQUESTS
        stale = [int(bool(entry.mapped[s]) and not entry.validated[s] and not entry.untrained[s])
                 for s in range(SLOTS)]

        def request(allocate):
            message = TableRequest(entry.wid, allocate)
            for s in range(SLOTS):
                message.mapped[s] = entry.mapped[s]
                message.stale[s] = stale[s]
                message.offset[s] = entry.offset[s]
                message.update[s] = update[s]
                message.value[s] = results[s] & MASK32 if update[s] else 0
                message.mode[s] = mode[s] if update[s] else 0
                message.pointer[s] = pointer[s] if update[s] and mode[s] == 0 else 0
                if not allocate:
                    message.correct[s] = correct[s]
                    message.increment[s] = increment[s]
            return message

        provider = entry.provider
        if provider < TABLES and (any(update) or any(stale)):
            effects['requests'][provider] = request(False)
        if any(mispredicted) and provider != TABLES - 1:
            target = 0 if provider == PROVIDER_BASE else provider + 1
            if config.enabled(target):
                effects['requests'][target] = request(True)

        # BASE WRITE
        if provider == PROVIDER_BASE:
            word = 0
            for s in range(SLOTS):
                if not entry.validated[s]:
                    continue
                old = entry.confidence[s]
                if correct[s]:
                    confidence = min(7, old + 1) if increment[s] else old
                elif entry.delivered[s]:
                    confidence = max(1, miss_confidence(old, config.threshold))
                else:
                    confidence = 1
                field = (entry.offset[s] << 29) | (confidence << 26) | (results[s] & 0x3FFFFFF)
                word |= field << (32 * s)
            effects['base'] = (entry.base_index, word)

        effects['signature'] = entry.signature
        self.log('train id %d provider %d correct %s update %s requests %s' % (
            entry.wid, provider, correct, update,
            ['-' if r is None else ('alloc' if r.allocate else 'update')
             for r in effects['requests']]))
        return effects

    def commit_training(self, effects):
        if effects['high_half'] is not None:
            number, high = effects['high_half']
            self.high_half.valid[number] = 1
            self.high_half.value[number] = high
            self.high_half.pointer = (number + 1) % HIGH_HALF_ENTRIES
        if effects['accuracy'] is not None:
            row, counters = effects['accuracy']
            self.accuracy[row] = counters
        if effects['rollback'] is not None:
            self.rollback = [None if item == effects['rollback'] else item for item in self.rollback]
        if effects['failure'] == 'mispredicted':
            self.failure.mispredicted(effects['signature'])
        elif effects['failure'] == 'confirmed':
            self.failure.confirmed(effects['signature'])

    # END OF CYCLE
    def commit_window(self, flush, selection, claims, untrained, writes, update, lookup, now):
        if flush is not None and flush.everything():
            if flush.kind == FLUSH_ALL:
                trained = (WINDOW_ENTRIES - self.occupancy if flush.all_held
                           else (flush.start - flush.target) % WINDOW_ENTRIES)
                for offset in range(trained):
                    wid = (flush.target + offset) % WINDOW_ENTRIES
                    self.rollback[wid] = self.entries[wid].signature
                self.log('rollback list takes %d blocks from %d' % (trained, flush.target))
            for entry in self.entries:
                entry.clear()
            self.train_pointer = flush.target
            self.alloc_pointer = flush.target
            self.occupancy = 0
            self.synchronized = True
            return

        if flush is not None and flush.kind == FLUSH_PARTIAL:
            for wid, entry in enumerate(self.entries):
                if entry.state == WAITING and flush.discards(wid):
                    entry.clear()
            self.alloc_pointer = flush.target
            self.occupancy = flush.distance

        if self.training is not None and self.entries[self.training.wid].state == TRAINING:
            self.entries[self.training.wid].clear()

        for slot, item in writes:
            entry = self.entries[item.wid]
            self.memory[slot][item.wid] = item.result
            entry.validated[slot] = 1
            entry.latency_class[slot] = item.latency_class
        for wid, taken in claims.items():
            for slot, position in taken:
                self.entries[wid].mapped[slot] = 1
                self.entries[wid].offset[slot] = position
        for wid, slot in untrained:
            self.entries[wid].untrained[slot] = 1

        if update is not None:
            entry = self.entries[update[1].wid]
            entry.predicted = True
            if update[0] == 'predicted':
                pending = update[1]
                delivered = update[2]
                entry.provider = pending.provider
                for s, (valid, offset, value, confidence, confident) in enumerate(pending.expanded):
                    entry.mapped[s] = valid
                    entry.offset[s] = offset if valid else 0
                    entry.delivered[s] = delivered[s]
                    self.delivered_memory[s][pending.wid] = value if delivered[s] else 0
                    entry.confidence[s] = confidence
                    entry.confident[s] = confident if delivered[s] else 0

        if selection is not None:
            self.entries[selection.wid].state = TRAINING
            self.train_pointer = (self.train_pointer + 1) % WINDOW_ENTRIES
            self.occupancy -= 1

        if lookup is not None:
            entry = self.entries[self.alloc_pointer]
            if entry.state == WAITING:
                self.log('window overflow at id %d' % self.alloc_pointer)
                self.train_pointer = (self.train_pointer + 1) % WINDOW_ENTRIES
                self.occupancy -= 1
            entry.clear()
            entry.state = WAITING
            entry.signature = lookup.signature
            entry.stamp = now
            entry.base_index = lookup.base_index
            self.alloc_pointer = (self.alloc_pointer + 1) % WINDOW_ENTRIES
            self.occupancy += 1

    # FIGURES
    def summary(self):
        figures = dict(self.figures)
        figures['lookups_answered'] = len(self.answers)
        figures['base_writes_lost'] = self.base.writes_lost
        for partition in self.partitions:
            figures['wbuf_drops_table%d' % partition.number] = partition.drops()
            figures['wbuf_drops_bank_table%d' % partition.number] = partition.drops_bank
            figures['wbuf_drops_full_table%d' % partition.number] = partition.drops_full
            figures['wbuf_discards_table%d' % partition.number] = partition.discards
            if partition.queue_entries:
                figures['wbuf_drops_queue_table%d' % partition.number] = partition.drops_queue
        figures['wbuf_drops'] = sum(p.drops() for p in self.partitions)
        return figures


# STIMULUS FILES
STIM_FIELDS = ('core_rst_n', 'ring_rst_n', 'fetch_valid', 'fetch_addr', 'fetch_hist',
               'flush_valid', 'flush_wid', 'flush_all', 'exe_valid', 'exe_wid', 'exe_slot', 'exe_result', 'ring')
STIM_WIDTHS = (1, 1, 1, 48, 64, 1, 6, 1, 8, 48, 24, 512, 57)


class StimLine:
    __slots__ = STIM_FIELDS

    def __init__(self, **fields):
        for name in STIM_FIELDS:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def parse(cls, text):
        words = text.split()
        if len(words) != len(STIM_FIELDS):
            raise ValueError('expected %d fields, got %d' % (len(STIM_FIELDS), len(words)))
        line = cls()
        for name, width, word in zip(STIM_FIELDS, STIM_WIDTHS, words):
            value = int(word, 16)
            if value >> width:
                raise ValueError('%s is wider than %d bits' % (name, width))
            setattr(line, name, value)
        if line.ring and not line.ring >> 56:
            raise ValueError('ring value without bit 56')
        return line

    def format(self):
        return ' '.join('%x' % getattr(self, name) for name in STIM_FIELDS)


def format_output(outputs):
    return '%x %x %x' % outputs


def read_stimulus(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith('#'):
                continue
            try:
                lines.append(StimLine.parse(text))
            except ValueError as error:
                raise SystemExit('%s:%d: %s' % (path, number, error))
    return lines


def run(lines, failure_entries=FAILURE_ENTRIES, trace=None, queue_entries=REQUEST_QUEUE):
    predictor = Predictor(failure_entries, trace, queue_entries)
    outputs = [predictor.step(line) for line in lines]
    return predictor, outputs


def main():
    parser = argparse.ArgumentParser(description='Run the reference model on a stimulus file.')
    parser.add_argument('stimulus')
    parser.add_argument('--failure-entries', type=int, default=FAILURE_ENTRIES)
    parser.add_argument('--trace', action='store_true', help='write internal events to stderr')
    parser.add_argument('--request-queue', type=int, default=REQUEST_QUEUE,
                        help='request queue entries of each partition (0 drops as release 1.0 does)')
    arguments = parser.parse_args()
    lines = read_stimulus(arguments.stimulus)
    predictor, outputs = run(lines, arguments.failure_entries,
                             sys.stderr if arguments.trace else None, arguments.request_queue)
    figures = predictor.summary()
    for name in sorted(figures):
        print('# figure %s %d' % (name, figures[name]))
    for item in outputs:
        print(format_output(item))


if __name__ == '__main__':
    main()
