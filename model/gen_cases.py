#!/usr/bin/env python3
import argparse
import heapq
import io
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvp_model as model  # noqa: E402

QUIET_AFTER_RING = 600
# The ring takes shifts from the third ring_clk edge after its reset ends, at most 24 lines later,
# so a ring field waits one more ring cycle than that.
RING_AFTER_RING_RESET = 32
RESET_LINES = 4
FIRST_ACCEPTED = RESET_LINES + 1 + model.ACCEPT_DELAY
FIRST_PREDICTED = FIRST_ACCEPTED + model.INIT_LINES
PIPELINE = 8
REQUEST_QUEUE = model.REQUEST_QUEUE
MASK64 = model.MASK64
DEFAULT_LENGTHS = model.Config().hist_length


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# VALUE SOURCES
class Stride:
    def __init__(self, start, step):
        self.start = start
        self.step = step

    def value(self, instance):
        return (self.start + instance * self.step) & MASK64


class Constant:
    def __init__(self, value):
        self.constant = value & MASK64

    def value(self, instance):
        return self.constant


class Sequence:
    def __init__(self, values):
        self.values = [v & MASK64 for v in values]

    def value(self, instance):
        return self.values[min(instance, len(self.values) - 1)]


class Noise:
    def __init__(self, seed):
        self.seed = seed

    def value(self, instance):
        return random.Random(self.seed * 1000003 + instance).getrandbits(64)


def stride_changes(start, first_step, second_step, change_at):
    values = []
    value = start
    for instance in range(4096):
        values.append(value)
        value += first_step if instance < change_at else second_step
    return Sequence(values)


# PROGRAM
class Block:
    def __init__(self, address, outputs, branch=0, name=''):
        self.address = address
        self.outputs = outputs    # (position, source, latency or (low, high))
        self.branch = branch
        self.name = name
        self.instances = 0


class Instance:
    def __init__(self, block, serial, line, wid):
        self.block = block
        self.serial = serial
        self.line = line
        self.wid = wid
        self.values = {}
        self.pending = 0
        self.discarded = False
        self.last_line = line + PIPELINE


def loop_histories(branches):
    # Steady-state history of each block of a loop that repeats forever.
    if all(branch is None for branch in branches):
        return [0] * len(branches)
    histories = []
    for block in range(len(branches)):
        history = 0
        bit = 0
        earlier = block - 1
        while bit < 64:
            outcome = branches[earlier % len(branches)]
            if outcome is not None:
                history |= outcome << bit
                bit += 1
            earlier -= 1
        histories.append(history)
    return histories


def table_rows(address, history):
    return [model.table_index_and_tag(address, history, DEFAULT_LENGTHS[t])[0] for t in range(model.TABLES)]


def choose_loop(start, branches, bank_rule, avoid=(), period=None):
    # With a period, block k also runs at k + period, k + 2 x period and so on, under other histories,
    # and the bank rule holds for each of them.
    histories = loop_histories(branches)
    period = period or len(branches)
    addresses = []
    used_rows = [set() for _ in range(model.TABLES)]
    used_signatures = set(model.signature_of(address) for address in avoid)
    used_base = set(model.base_index_of(address) for address in avoid)
    candidate = start
    chosen = []
    for block in range(period):
        for _attempt in range(1 << 16):
            contexts = [table_rows(candidate, history) for history in histories[block::period]]
            signature = model.signature_of(candidate)
            base = model.base_index_of(candidate)
            good = (signature not in used_signatures and base not in used_base
                    and all(rows[t] not in used_rows[t] for rows in contexts for t in range(model.TABLES))
                    and all(bank_rule(block, rows, chosen) for rows in contexts))
            if good:
                break
            candidate += 32
        else:
            raise CaseError('no address fits the bank rule for block %d' % block)
        chosen.append(contexts[0])
        addresses.append(candidate)
        used_signatures.add(signature)
        used_base.add(base)
        for rows in contexts:
            for t in range(model.TABLES):
                used_rows[t].add(rows[t])
        candidate += 32
    return addresses


# CORE SIDE
class Core:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.history = 0
        self.next_id = 0
        self.owner = {}
        self.instances = []
        self.lookups = {}
        self.pending = []
        self.sequence = 0
        self.quiet_until = -1
        self.ring_low = set()
        self.ring_allowed_from = 0
        self.core_low = set()
        self.most_in_flight = 0

    @property
    def now(self):
        return len(self.lines) + 1

    def step(self, block=None, flush=None, ring=None, results=True, discarded_results=False,
             latencies=None, flush_all=False):
        now = self.now
        line = model.StimLine(core_rst_n=0 if now in self.core_low else 1,
                              ring_rst_n=0 if now in self.ring_low else 1)
        instance = None

        # FLUSH
        flushed = []
        if flush is not None:
            line.flush_valid = 1
            line.flush_all = int(flush_all)
            line.flush_wid, flushed = self.apply_flush(flush, flush_all)

        # LOOKUP
        if block is not None:
            line.fetch_valid = 1
            line.fetch_addr = block.address
            line.fetch_hist = self.history
            instance = Instance(block, block.instances, now, self.next_id)
            block.instances += 1
            if flush is not None:
                instance.discarded = True
            else:
                live = [i for i in self.instances
                        if not i.discarded and (i.pending > 0 or i.last_line >= now)]
                require(len(live) < model.WINDOW_ENTRIES, 'line %d: more than 64 blocks in flight' % now)
                self.most_in_flight = max(self.most_in_flight, len(live) + 1)
                self.instances = live + [instance]
                self.owner[instance.wid] = instance
                self.next_id = (self.next_id + 1) % model.WINDOW_ENTRIES
                self.lookups[now] = instance
                if results:
                    self.schedule_block(instance, latencies)
            if block.branch is not None:
                self.history = ((self.history << 1) | block.branch) & MASK64

        # RESULTS
        lanes = []
        while self.pending and self.pending[0][0] <= now and len(lanes) < model.LANES:
            item = heapq.heappop(self.pending)
            _due, _sequence, owner, position, value = item
            if owner.discarded and not (discarded_results and owner in flushed):
                continue
            require(self.owner.get(owner.wid) is owner or owner in flushed,
                    'line %d: result for id %d after the id was reused' % (now, owner.wid))
            lanes.append((owner.wid, position, value))
            owner.pending -= 1
            if owner.pending == 0:
                owner.last_line = now
        for lane, (wid, position, value) in enumerate(lanes):
            line.exe_valid |= 1 << lane
            line.exe_wid |= wid << (6 * lane)
            line.exe_slot |= position << (3 * lane)
            line.exe_result |= value << (64 * lane)

        # RING
        if ring is not None:
            require(now >= self.ring_allowed_from and now not in self.ring_low,
                    'line %d: ring field during or just after a ring reset' % now)
            line.ring = (1 << 56) | ring

        busy = line.fetch_valid or line.flush_valid or line.exe_valid
        require(not busy or now >= self.quiet_until, 'line %d: traffic after a ring field' % now)
        if ring is not None:
            self.quiet_until = now + 1 + QUIET_AFTER_RING
        self.lines.append(line)
        return instance

    def schedule_block(self, instance, latencies=None):
        for position, source, latency in instance.block.outputs:
            if latencies is not None:
                latency = latencies.get(position)
            if isinstance(latency, tuple):
                latency = self.random.randint(latency[0], latency[1])
            if latency is None:
                continue
            value = source.value(instance.serial)
            instance.values[position] = value
            self.schedule(instance, position, value, instance.line + PIPELINE + latency)

    def cancel(self, instance):
        self.pending = [item for item in self.pending if item[2] is not instance]
        heapq.heapify(self.pending)
        instance.pending = 0

    def schedule(self, instance, position, value, due):
        self.sequence += 1
        instance.pending += 1
        heapq.heappush(self.pending, (due, self.sequence, instance, position, value))

    def apply_flush(self, target, flush_all=False):
        if isinstance(target, Instance):
            wid = target.wid
            flushed = [i for i in self.instances if i.line >= target.line]
        else:
            wid = target % model.WINDOW_ENTRIES
            flushed = [] if wid == self.next_id else list(self.instances)

        # flush_all names the oldest of 64 held blocks, whose ID is also the next one
        if flush_all:
            held = [self.owner.get(number) for number in range(model.WINDOW_ENTRIES)]
            require(wid == self.next_id and all(i is not None and not i.discarded for i in held)
                    and min(held, key=lambda i: i.line) is held[wid],
                    'line %d: flush_all while the core does not hold 64 blocks from id %d' % (self.now, wid))
            flushed = list(self.instances)

        for instance in flushed:
            instance.discarded = True
        self.instances = [i for i in self.instances if not i.discarded]
        self.next_id = wid
        return wid, flushed

    # SEQUENCES OF LINES
    def flush(self, target, discarded_results=False, flush_all=False):
        self.step(flush=target, discarded_results=discarded_results, flush_all=flush_all)

    def idle(self, count=1):
        for _ in range(count):
            self.step()

    def drain(self, limit=200):
        for _ in range(limit):
            if not any(not item[2].discarded for item in self.pending):
                return
            self.step()
        raise CaseError('results still pending after %d lines' % limit)

    def start(self, sync=True):
        for line in range(1, RESET_LINES + 1):
            self.core_low.add(line)
            self.ring_low.add(line)
        self.until(FIRST_ACCEPTED)
        if sync:
            self.step(flush=0)

    def until(self, line):
        require(self.now <= line, 'already at line %d, past %d' % (self.now, line))
        self.idle(line - self.now)

    def ring_update(self, word):
        self.drain()
        self.step(ring=word)
        self.idle(QUIET_AFTER_RING)

    def ring_reset(self, count):
        start = self.now
        self.ring_low.update(range(start, start + count))
        self.ring_allowed_from = start + count + RING_AFTER_RING_RESET

    def core_reset(self, count):
        start = self.now
        self.core_low.update(range(start, start + count))
        return start + count + model.ACCEPT_DELAY

    def restart(self):
        # A core reset alone once every result is in, then the first flush and the initialization, as
        # at the start of a case. The history starts again from zero, and the reset restores the
        # default configuration, so the next segment runs as it would from power-up.
        self.drain()
        accepted = self.core_reset(RESET_LINES)
        self.history = 0
        self.until(accepted)
        self.step(flush=0)
        self.until(accepted + model.INIT_LINES)
        return accepted


def run_blocks(core, blocks, lines, offset=0):
    return [core.step(blocks[(offset + n) % len(blocks)]) for n in range(lines)]


# RUNNING THE MODEL
class Case:
    def __init__(self, name, core, comment):
        self.name = name
        self.core = core
        self.comment = comment
        self.trace = io.StringIO()
        self.predictor = model.Predictor(trace=self.trace, queue_entries=REQUEST_QUEUE)
        self.outputs = []
        self.queues = []    # (window ID, row, tag, counted) of each waiting request, per table, after each line
        self.free_rows = []    # free write-buffer rows of each table after each line
        self.accuracy_rows = [[(0, [8] * 4)] for _ in range(model.ACCURACY_ROWS)]    # (line, counters) of each change
        for number, line in enumerate(core.lines, 1):
            self.outputs.append(self.predictor.step(line))
            self.queues.append([[(item.request.wid, item.index, item.tag, item.counted) for item in partition.queue]
                                for partition in self.predictor.partitions])
            self.free_rows.append([partition.buffer.count(None) for partition in self.predictor.partitions])
            for row, counters in zip(self.accuracy_rows, self.predictor.accuracy):
                if row[-1][1] != counters:
                    row.append((number, list(counters)))
        self.figures = {}
        self.window = None

    def trace_lookups(self, address):
        # (line, blocked, provider of its training) for each lookup of the address, from the model's trace
        lookups = []
        waiting = {}
        for text in self.trace.getvalue().splitlines():
            words = text.split()
            if words[1] == 'lookup':
                waiting.pop(int(words[4]), None)
                if int(words[2], 16) == address:
                    item = [int(words[0]), words[-1] == 'blocked', None]
                    lookups.append(item)
                    waiting[int(words[4])] = item
            elif words[1] == 'train':
                item = waiting.pop(int(words[3]), None)
                if item is not None:
                    item[2] = int(words[5])
        return lookups

    def output(self, instance):
        return self.outputs[instance.line + PIPELINE - 1]

    def accuracy_counter(self, row, klass, line):
        # the class counter of an accuracy row after the given line
        return [counters for changed, counters in self.accuracy_rows[row] if changed <= line][-1][klass]

    def trainings(self):
        # lines of the trainings of each window ID, from the model's trace
        found = {}
        for words in map(str.split, self.trace.getvalue().splitlines()):
            if words[1] == 'train':
                found.setdefault(int(words[3]), []).append(int(words[0]))
        return found

    def prediction(self, instance, position):
        valid, confident, values = self.output(instance)
        return ((valid >> position) & 1, (confident >> position) & 1,
                (values >> (64 * position)) & MASK64)

    def accuracy_figures(self, instances):
        counts = {'positions_with_result': 0, 'positions_predicted': 0, 'positions_correct': 0,
                  'positions_confident': 0, 'confident_wrong': 0}
        for instance in instances:
            for position, value in instance.values.items():
                valid, confident, predicted = self.prediction(instance, position)
                counts['positions_with_result'] += 1
                counts['positions_predicted'] += valid
                counts['positions_correct'] += int(bool(valid) and predicted == value)
                counts['positions_confident'] += confident
                counts['confident_wrong'] += int(bool(confident) and predicted != value)
        return counts

    def table_drops(self, first, last):
        return sum(1 for partition in self.predictor.partitions
                   for line in partition.drop_lines if first <= line <= last)

    def standard_figures(self):
        summary = self.predictor.summary()
        figures = {}
        for name in ('vbuf_drops', 'wbuf_drops', 'lookups', 'lookups_answered'):
            figures['total_' + name if name in self.figures else name] = summary[name]
        for table in range(model.TABLES):
            figures['wbuf_drops_table%d' % table] = summary['wbuf_drops_table%d' % table]
        figures['wbuf_discards'] = sum(summary['wbuf_discards_table%d' % t] for t in range(model.TABLES))
        figures['base_writes_lost'] = summary['base_writes_lost']
        return figures

    def queued(self, table, first, last):
        # most requests waiting in the table's queue after any line from first to last
        return max(len(self.queues[line - 1][table]) for line in range(first, last + 1))

    def waits(self, table, first, last):
        # lines that each request which entered the queue from first to last spent in it
        entered = {}
        lengths = []
        for line in range(first, len(self.queues) + 1):
            present = set((wid, row) for wid, row, _tag, _counted in self.queues[line - 1][table])
            for item in present:
                if item not in entered and line <= last:
                    entered[item] = line
            for item in list(entered):
                if item not in present:
                    lengths.append(line - entered.pop(item))
        return lengths

    def counted(self, instance, table):
        # requests of the lookup's row that wait in the table's queue and that its S4 search counts
        history = self.core.lines[instance.line - 1].fetch_hist
        index, tag = model.table_index_and_tag(instance.block.address, history, DEFAULT_LENGTHS[table])
        return sum(1 for _wid, row, row_tag, counted in self.queues[instance.line + 1][table]
                   if counted and (row, row_tag) == (index, tag))

    def write(self, directory):
        stim = os.path.join(directory, self.name + '.stim')
        exp = os.path.join(directory, self.name + '.exp')
        header = ['# Generated by model/gen_cases.py; do not edit.', '# ' + self.comment]
        with open(stim, 'w') as handle:
            handle.write('\n'.join(header) + '\n')
            handle.write('# ' + ' '.join(model.STIM_FIELDS) + '\n')
            for line in self.core.lines:
                handle.write(line.format() + '\n')
        with open(exp, 'w') as handle:
            handle.write('\n'.join(header) + '\n')
            for name, value in self.figures.items():
                handle.write('# figure %s %d\n' % (name, value))
            if self.window is not None:
                handle.write('# window %d %d\n' % self.window)
            handle.write('# pred_valid pred_confident pred_value\n')
            for item in self.outputs:
                handle.write(model.format_output(item) + '\n')


# CHECKS ON THE MODEL'S STREAM
def check_steady(case, label, instances, need_confident=True):
    for instance in instances:
        for position, value in instance.values.items():
            valid, confident, predicted = case.prediction(instance, position)
            where = '%s: lookup of line %d, position %d' % (label, instance.line, position)
            if confident:
                require(predicted == value, '%s confident but predicts %x for %x' % (where, predicted, value))
            if need_confident:
                require(valid and confident and predicted == value,
                        '%s not correct and confident (valid %d, confident %d, %x for %x)'
                        % (where, valid, confident, predicted, value))


# REQUESTS THAT WAIT IN A PARTITION
# A stride block and three blocks of constants have their rows in bank 0 of every table. While the
# constants are looked up every line, S3 holds bank 0, so the stride block's updates find no source
# and wait in the queue until its own lookups come round again.
def bank0_sharers(core, start):
    on_bank0 = lambda block, rows, chosen: all(row & 1 == 0 for row in rows)
    addresses = choose_loop(start, [0] * 4, on_bank0)
    stride = Block(addresses[0], [(3, Stride(0x2_0000, 24), 35)], 0, 'waits')
    busy = [Block(address, [(k + 4, Constant(0x900 + k), 3)], 0, 'busy-%d' % k)
            for k, address in enumerate(addresses[1:])]
    run_blocks(core, busy, 120)
    core.drain()
    for _ in range(120):
        core.step(stride)
        core.idle(1)
    core.drain()
    return stride, busy


def waiting_round(core, stride, busy, burst=4, busy_lines=50):
    # The pause lets bank 0 write the stride block's row back, so that its next updates wait.
    issued = [core.step(stride) for _ in range(burst)]
    core.idle(4)
    run_blocks(core, busy, busy_lines)
    return issued


def counted_lookups(case, instances):
    # lookups that predict correctly only because their provider counts requests still waiting
    found = []
    providers = {line: provider for line, _blocked, provider in case.trace_lookups(instances[0].block.address)}
    for instance in instances:
        provider = providers.get(instance.line)
        if provider is None or provider >= model.TABLES:
            continue
        waiting = case.counted(instance, provider)
        position, _source, _latency = instance.block.outputs[0]
        valid, _confident, predicted = case.prediction(instance, position)
        if waiting and valid and predicted == instance.values[position]:
            found.append((instance, provider, waiting))
    return found


# LOOPS
def same_bank(block, rows, chosen):
    return not chosen or all((rows[t] & 1) == (chosen[0][t] & 1) for t in range(model.TABLES))


def case_loops():
    core = Core(seed=11)
    core.start()
    core.until(FIRST_PREDICTED)
    # Fixed latencies keep one result a cycle on each slot memory, so the validation buffers never drop.
    late = 35
    steady = []
    weak = []

    # ONE BLOCK
    one = Block(0x7F3A_0000_1040, [(2, Stride(0x1000, 8), late), (5, Stride(0x7FFF_FFF0, -3), late)],
                branch=1, name='one')
    issued = run_blocks(core, [one], 450)
    steady.append(('one-block loop', issued[-120:]))
    core.drain()

    # TWO BLOCKS IN ONE BANK
    # The history is all ones from the loop before, so no row of another history holds the buffer.
    branches = [None, 1]
    addresses = choose_loop(0x0000_4421_0000, branches, same_bank, avoid=[one.address])
    two = [Block(addresses[0], [(0, Stride(0x5000_0000, 4), late), (3, Constant(0x1234), late)], None, 'two-a'),
           Block(addresses[1], [(1, Stride(-1000, -12), late), (7, Stride(0x20, 1), late)], 1, 'two-b')]
    issued = run_blocks(core, two, 450)
    steady.append(('two-block loop in one bank', issued[-120:]))
    core.drain()

    # FULL WRITE BUFFER
    # Six rows in one bank of table 0 while lookups hold that bank: four stay buffered, the rest drop.
    branches = [None] * 5 + [1]
    addresses = choose_loop(0x0000_3300_0000, branches, same_bank)
    full = [Block(address, [(k % 8, Constant(0x4000 + k), late)], branches[k], 'full-%d' % k)
            for k, address in enumerate(addresses)]
    issued = run_blocks(core, full, 300)
    weak.append(('full write buffer', issued))
    full_lines = (issued[0].line, issued[-1].line)
    core.drain()

    # THREE BLOCKS
    branches = [None, 0, 1]
    addresses = choose_loop(0x0000_6600_0000, branches, lambda block, rows, chosen: True)
    three = [Block(addresses[0], [(1, Stride(0x10_0000_0000, 0x40), late)], None, 'three-a'),
             Block(addresses[1], [(0, Stride(5, 5), late), (4, Stride(900, -9), late)], 0, 'three-b'),
             Block(addresses[2], [(6, Stride(0xFFFF_FFFF_FFFF_0000, 0x100), late)], 1, 'three-c')]
    issued = run_blocks(core, three, 600)
    steady.append(('three-block loop', issued[-120:]))
    core.drain()

    # 32 BLOCKS IN ONE TABLE
    branches = [0] * 31 + [1]
    alternate = lambda block, rows, chosen: (rows[3] & 1) == block % 2
    addresses = choose_loop(0x0000_9100_0000, branches, alternate)
    wide = [Block(address, [(k % 8, Stride(k << 20, k + 1), late), ((k + 3) % 8, Constant(k * 77), late)],
                  branches[k], 'wide-%d' % k) for k, address in enumerate(addresses)]
    issued = run_blocks(core, wide, 800)
    wide = issued[-320:]
    wide_lines = (issued[0].line, issued[-1].line)
    core.drain()

    # TABLE 2 AT HALF RATE
    # The head's branch reaches the last five blocks 13 to 17 branches back, past table 1's 12 bits, so
    # their values follow it in table 2. It changes every second pass, not every pass, because the
    # previous pass is still in flight at each lookup and the tables predict from the one before. A
    # lookup every other line leaves S3 idle in the cycles between, where table 2 reads and writes back
    # rows of bank 1, the bank of all five.
    followers = 5
    passes = [0, 0, 1, 1]
    branches = []
    for outcome in passes:
        branches += [outcome] + [0] * (13 + followers)
    on_bank1 = lambda block, rows, chosen: block <= 13 or rows[2] & 1 == 1
    addresses = choose_loop(0x0000_A200_0000, branches, on_bank1, period=14 + followers)
    head = Block(addresses[0], [], 0, 'head')
    chain = [Block(address, [], 0, 'chain-%d' % k) for k, address in enumerate(addresses[1:14])]
    tails = []
    for k, address in enumerate(addresses[14:]):
        values = Sequence([(k + 1) << (12 + 4 * passes[n % 4]) for n in range(4096)])
        tails.append(Block(address, [((2 * k) % 8, values, late)], 0, 'tail-%d' % k))
    half_rate = []
    for iteration in range(72):
        head.branch = passes[iteration % 4]
        for block in [head] + chain + tails:
            instance = core.step(block)
            if block in tails and iteration >= 60:
                half_rate.append(instance)
            core.idle(1)
    steady.append(('table 2 at half rate', half_rate))
    core.drain()

    # REQUESTS THAT WAIT, THEN A FULL QUEUE
    # Four updates of one row wait about ten lines in each round. A burst of nine then fills the queue.
    stride, busy = bank0_sharers(core, 0x0000_4700_0000)
    waited = []
    for _ in range(6):
        waited += waiting_round(core, stride, busy)
    waited_lines = (waited[0].line, core.now - 1)
    overflow = waiting_round(core, stride, busy, burst=9)
    overflow_lines = (overflow[0].line, core.now - 1)
    after = waiting_round(core, stride, busy)
    for _ in range(2):
        waiting_round(core, stride, busy)
    core.drain()

    # AN ALLOCATION BEHIND AN UPDATE OF ITS ROW
    # The sharer has the stride block's row under another tag and values that never repeat, so each of
    # its trainings allocates one table further. Its fourth allocates the row in table 3 while an update
    # of the stride block waits there for bank 0, and it must wait behind that update. Six updates of a
    # second stride block fill the empty queue first, so the update takes the seventh place, and they
    # leave by a lookup of their own row before the allocation arrives and takes the first place. A
    # lookup of the stride block then reads the row while the update still waits and must hit its own
    # entry.
    row = table_rows(stride.address, 0)[3]
    taken = set(table_rows(block.address, 0)[3] for block in [stride] + busy)
    avoid = [block.address for block in [stride] + busy]
    free_even = lambda block, rows, chosen: all(r & 1 == 0 and r not in taken for r in rows)
    ahead = Block(choose_loop(0x0000_4780_0000, [0], free_even, avoid)[0], [(1, Stride(0x3_0000, 40), late)], 0,
                  'ahead')
    same_row = lambda block, rows, chosen: rows == [row] * model.TABLES
    sharer = Block(choose_loop(0x0000_4790_0000, [0], same_row, avoid + [ahead.address])[0],
                   [(6, Noise(47), late)], 0, 'sharer')
    for number in range(120):
        core.step(ahead)
        core.step(sharer if number in (0, 30, 60) else None)
    core.drain()
    core.idle(20)

    # Requests reach table 3 51 lines after their lookups, and a lookup reads its row two lines after it.
    # The busy blocks start 40 lines in, so that their results do not meet the burst's on slot memory 0.
    planned = dict.fromkeys(range(6), ahead)
    planned.update({6: stride, 14: sharer, 56: ahead, 66: stride})
    sharing = {}
    for offset in range(74):
        sharing[offset] = core.step(planned.get(offset, busy[offset % len(busy)] if offset >= 40 else None))
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    case = Case('loops', core, 'Stride loops of one, two, three and 32 blocks, a full write buffer, and '
                'blocks that only tables 2 and 3 tell apart, at half rate, then updates that wait in a '
                'request queue and a burst that fills it.')
    for label, instances in steady:
        check_steady(case, label, instances)
    for label, instances in weak:
        check_steady(case, label, instances, need_confident=False)

    # Table 3 drops some of the 32 blocks' updates, so their strides go wrong now and then. A block
    # whose slots are mostly right keeps its accuracy row above the threshold, and a slot that is
    # right once after a miss is confident again, so some confident predictions here are wrong.
    confident = wrong = 0
    for instance in wide:
        for position, value in instance.values.items():
            _valid, flagged, predicted = case.prediction(instance, position)
            confident += flagged
            wrong += flagged and predicted != value
    if REQUEST_QUEUE:
        counted = counted_lookups(case, waited)
        require(len(counted) >= 10 and max(waiting for _i, _p, waiting in counted) >= 3,
                'loops: too few lookups count waiting requests (%d)' % len(counted))
        provider = counted[0][1]
        waits = case.waits(provider, *waited_lines)
        require(sum(1 for lines in waits if lines >= 8) >= 16, 'loops: requests do not wait (%s)' % waits)
        require(case.table_drops(*waited_lines) == 0, 'loops: a waiting request was dropped')
        for instance in waited:
            valid, _confident, predicted = case.prediction(instance, 3)
            require(valid and predicted == instance.values[3], 'loops: lookup of line %d mispredicts after '
                    'its requests waited' % instance.line)
        require(case.queued(provider, *overflow_lines) == REQUEST_QUEUE and case.table_drops(*overflow_lines) > 0,
                'loops: the burst of nine does not overflow the queue')
        require(case.prediction(after[0], 3)[2] != after[0].values[3],
                'loops: the dropped request does not show')

        # allocation behind the update of its row
        early, decisive = [sharing[offset].wid for offset in range(6)], sharing[66]
        update = sharing[6].wid
        allocation = sharing[14].wid
        waiting = lambda line: [wid for wid, _row, _tag, _counted in case.queues[line - 1][3]]
        entered = {}
        for line in range(sharing[0].line, decisive.line + 3):
            for wid in waiting(line):
                entered.setdefault(wid, line)
        require(all(wid in entered for wid in early + [update, allocation]),
                'loops: a request of the shared rows never waits in table 3')
        arrival = entered[allocation]
        require(not waiting(entered[early[0]] - 1) and waiting(entered[update]) == early + [update],
                'loops: the stride update does not take the seventh place in an empty queue')
        require(waiting(arrival - 1) == [update] and waiting(arrival) == [update, allocation],
                'loops: the allocation does not arrive behind the waiting update of its row alone')
        require(case.free_rows[arrival - 1][3] > 0, 'loops: no buffer row free when the allocation arrives')
        require(waiting(decisive.line + 1) == [update, allocation],
                'loops: the update does not wait until the lookup reads its row')
        providers = {line: provider for line, _blocked, provider in case.trace_lookups(sharer.address)}
        require(providers.get(sharing[14].line) == 2, 'loops: the sharer does not allocate in table 3')
        providers = {line: provider for line, _blocked, provider in case.trace_lookups(stride.address)}
        valid, _confident, predicted = case.prediction(decisive, 3)
        require(providers.get(decisive.line) == 3 and valid and predicted == decisive.values[3],
                'loops: the lookup of line %d does not hit its own entry in table 3' % decisive.line)
    case.figures = case.standard_figures()
    case.figures['wbuf_drops_wide_loop'] = case.table_drops(wide_lines[0], wide_lines[1] + 60)
    case.figures['wbuf_drops_full_buffer'] = case.table_drops(full_lines[0], full_lines[1] + 60)
    case.figures['wide_loop_confident'] = confident
    case.figures['wide_loop_confident_wrong'] = wrong
    for block in tails:
        providers = [provider for line, _blocked, provider in case.trace_lookups(block.address)
                     if line >= half_rate[0].line and provider is not None]
        require(providers and set(providers) == {2}, 'loops: %s not provided by table 2 (%s)'
                % (block.name, providers))
    return case


# LATENCIES AFTER THE PREDICTION REACHES RENAME
ALU = (3, 5)
LOAD = (8, 30)


# WORKLOAD
def workload_program():
    inner_trips = 8
    outer = 0x0000_5A10_2000
    inner = 0x0000_5A10_2400
    pointer = 0x0000_7FF0_0000_0000

    def per_trip(start, step):
        return Sequence([start + (n % inner_trips) * step for n in range(4096)])

    def per_outer(start, step):
        return Sequence([start + (n // inner_trips) * step for n in range(4096)])

    head = [
        Block(outer, [(0, Stride(0, 1), ALU), (3, Stride(pointer, 0x1000), ALU), (6, Constant(0x40), LOAD)],
              None, 'outer-0'),
        Block(outer + 0x20, [(1, Constant(0xFFFF_FFFF_FFFF_FFF0), ALU), (4, Constant(0x1_0000), LOAD)],
              0, 'outer-1'),
    ]
    body = [
        Block(inner, [(0, per_trip(0, 1), ALU), (2, per_trip(0x8000, 8), ALU)], None, 'inner-0'),
        Block(inner + 0x20, [(1, per_trip(100, 3), LOAD), (5, per_trip(200, 6), ALU)], 0, 'inner-1'),
        Block(inner + 0x40, [(3, Constant(1), LOAD), (7, per_trip(1, 1), ALU)], None, 'inner-2'),
        Block(inner + 0x60, [(2, per_trip(0xFFFF_8000_0000_1000, 16), LOAD), (6, per_trip(0, 4), ALU)],
              None, 'inner-3'),
        Block(inner + 0x80, [(4, per_trip(0, 4), ALU), (5, per_outer(0x2000, 0x40), LOAD)], 1, 'inner-4'),
    ]
    tail = [Block(outer + 0x40, [(0, Constant(0), ALU), (2, Stride(1, 1), ALU)], 1, 'outer-2')]
    order = list(head)
    for trip in range(inner_trips):
        order.extend(body)
    order.extend(tail)
    return order, body[-1], inner_trips


def case_workload():
    core = Core(seed=2)
    core.start()
    core.until(FIRST_PREDICTED)
    order, back_edge, trips = workload_program()
    warmup = 700
    measured = 1600

    issued = []
    position = 0
    trip = 0
    for _ in range(warmup + measured):
        block = order[position % len(order)]
        if block is back_edge:
            block.branch = 0 if trip == trips - 1 else 1
            trip = (trip + 1) % trips
        issued.append(core.step(block))
        position += 1
    core.drain()
    core.idle(PIPELINE + 2)

    case = Case('workload', core, 'Sustained loops at one lookup a line; the figures cover the last %d lines.'
                % measured)
    window = issued[warmup:]
    first, last = window[0].line, window[-1].line
    answered = [i for i in window if case.output(i)[0]]
    require(len(answered) == len(window), 'workload: %d lookups in the measured window unanswered'
            % (len(window) - len(answered)))

    last_lookup = max(n for n, line in enumerate(core.lines, 1) if line.fetch_valid)
    last_answer = max(n for n, item in enumerate(case.outputs, 1) if item[0])
    latency = last_answer - last_lookup + 1
    for line, answer in case.predictor.answers.items():
        require(answer - line + 1 == latency, 'workload: latency differs at line %d' % line)

    case.figures['lookup_rate_pct'] = 100 * len(answered) // (last - first + 1)
    case.figures['latency_cycles'] = latency
    case.figures['vbuf_drops'] = sum(1 for n in case.predictor.vbuf_drop_lines if first <= n)
    case.figures['wbuf_drops'] = case.table_drops(first, len(core.lines))
    case.figures['train_requests'] = sum(1 for partition in case.predictor.partitions
                                         for line in partition.request_lines if first <= line)
    case.figures['train_drops'] = case.figures['wbuf_drops']
    case.window = (first + PIPELINE, last + PIPELINE)
    case.figures.update(case.accuracy_figures(window))
    case.figures.update(case.standard_figures())
    return case


# SMALL LOOP FOR TRAFFIC AROUND EVENTS
def small_loop(start, latency=LOAD):
    branches = [None, 0, None, 1]
    addresses = choose_loop(start, branches, lambda block, rows, chosen: True)
    return [
        Block(addresses[0], [(0, Stride(0x100, 4), ALU), (3, Constant(0x55), latency)], branches[0], 'small-0'),
        Block(addresses[1], [(2, Constant(0xFFFF_FFFF_0000_0001), latency)], branches[1], 'small-1'),
        Block(addresses[2], [(1, Stride(0x7000_0000_0000, 0x20), latency), (6, Stride(9, -1), ALU)],
              branches[2], 'small-2'),
        Block(addresses[3], [(5, Constant(3), ALU), (7, Stride(0, 2), latency)], branches[3], 'small-3'),
    ]


# RESETS
def case_reset_core():
    core = Core(seed=3)
    core.start()
    core.until(FIRST_PREDICTED)
    blocks = small_loop(0x0000_2340_0000)
    before = run_blocks(core, blocks, 420)

    # Predictor reset alone: the core keeps its numbering and its traffic.
    accepted = core.core_reset(3)
    during = run_blocks(core, blocks, accepted - core.now, len(before))
    first_after = core.step(blocks[(len(before) + len(during)) % 4])
    require(first_after.line == accepted, 'reset_core: no lookup in the first accepted line')
    after = run_blocks(core, blocks, 5, len(before) + len(during) + 1)
    predictor_ids = set(range(len(after) + 1))
    require(core.next_id not in predictor_ids, 'reset_core: first flush inside the predictor range')
    core.flush(core.next_id)
    trained = run_blocks(core, blocks, model.INIT_LINES + 520, 1)
    core.drain()

    # RESET WHILE REQUESTS WAIT
    # The reset comes while four updates of one row wait, and the stride block is looked up in the first
    # accepted line. After the initialization the same blocks train again from empty tables.
    stride, busy = bank0_sharers(core, 0x0000_2350_0000)
    for _ in range(3):
        waiting_round(core, stride, busy)
    waiting_round(core, stride, busy, busy_lines=48)
    queue_reset = core.now
    queue_accepted = core.core_reset(3)
    run_blocks(core, busy, queue_accepted - core.now)
    restarted = [core.step(stride)] + run_blocks(core, busy, 5)
    require(core.next_id not in range(len(restarted) + 1), 'reset_core: first flush inside the predictor range')
    core.flush(core.next_id)
    run_blocks(core, busy, model.INIT_LINES)
    stride, busy = bank0_sharers(core, 0x0000_2350_0000)
    retrained = []
    for _ in range(4):
        retrained += waiting_round(core, stride, busy)
    core.drain()

    case = Case('reset_core', core, 'Core reset alone in mid-traffic, a lookup in the first accepted line, '
                'then the first flush and traffic that trains, then a second reset while updates wait in a '
                'request queue.')
    silent = range(during[0].line, accepted + model.INIT_LINES + PIPELINE)
    require(all(case.outputs[n - 1] == (0, 0, 0) for n in silent),
            'reset_core: a prediction during the reset or the initialization')
    require(any(case.output(i)[0] for i in before), 'reset_core: no prediction before the reset')
    require(any(case.output(i)[2] and case.output(i)[0] for i in trained[-100:]),
            'reset_core: no prediction after the reset')
    require(restarted[0].line == queue_accepted, 'reset_core: no lookup in the first accepted line after the '
            'second reset')
    silent = range(queue_reset, queue_accepted + model.INIT_LINES + PIPELINE)
    require(all(case.outputs[n - 1] == (0, 0, 0) for n in silent),
            'reset_core: a prediction during the second reset or its initialization')
    if REQUEST_QUEUE:
        counted = counted_lookups(case, retrained)
        require(counted, 'reset_core: no lookup counts waiting requests after the second reset')
        require(case.queued(counted[0][1], queue_reset - 1, queue_reset - 1) >= 3,
                'reset_core: too few requests wait when the reset comes')
    case.figures = case.standard_figures()
    case.figures['first_accepted_line'] = accepted
    return case


def case_reset_ring():
    core = Core(seed=4)
    core.start()
    core.until(FIRST_PREDICTED)

    # RING RESET WHILE REQUESTS WAIT
    # Updates of the stride block's row wait through the whole ring reset, and the line after it has a
    # lookup and an update of a busy block at table 0.
    stride, busy = bank0_sharers(core, 0x0000_3460_0000)
    for _ in range(3):
        waiting_round(core, stride, busy)
    waiting_round(core, stride, busy, busy_lines=47)
    ring_low = core.now
    ring_high = ring_low + 8
    core.ring_reset(ring_high - ring_low)
    run_blocks(core, busy, 12)
    resumed = waiting_round(core, stride, busy)
    waiting_round(core, stride, busy)
    core.drain()

    blocks = small_loop(0x0000_3450_0000, latency=(8, 20))
    run_blocks(core, blocks, 400)
    core.ring_reset(8)
    run_blocks(core, blocks, 8, 400)
    core.drain()
    core.until(core.ring_allowed_from)
    word = model.ring_word(hist_length0=2, hist_length1=9, hist_length2=20, hist_length3=50,
                           conf_threshold=2, odds0=0, odds1=0, odds2=1, odds3=0, accuracy_threshold=2)
    core.step(ring=word)
    core.idle(QUIET_AFTER_RING)
    run_blocks(core, blocks, 420)
    core.drain()
    case = Case('reset_ring', core, 'Ring reset while updates wait in a request queue, then a ring reset '
                'in mid-traffic and a ring update as soon as the ring accepts it.')
    require(core.lines[ring_high - 1].fetch_valid and core.lines[ring_high - 2].ring_rst_n == 0
            and any(ring_high in partition.request_lines for partition in case.predictor.partitions),
            'reset_ring: no lookup and request in the line after the ring reset')
    if REQUEST_QUEUE:
        counted = counted_lookups(case, resumed)
        require(counted and all(len(case.queues[line - 1][counted[0][1]]) >= 3
                                for line in range(ring_low - 1, ring_high + 1)),
                'reset_ring: requests do not wait through the ring reset')
    case.figures = case.standard_figures()
    return case


# FLUSH
def case_flush():
    core = Core(seed=5)
    core.start(sync=False)
    zeros = []
    shown = []

    # FIRST FLUSH AFTER RESET
    early = Block(0x0000_1200_0000, [(0, Constant(1), 0), (1, Constant(2), 0)], None, 'early')
    for _ in range(5):
        core.step(early)
    core.idle(8)
    core.flush(20)
    core.until(FIRST_PREDICTED)

    branches = [None, None, 0, 1]
    addresses = choose_loop(0x0000_1280_0000, branches, lambda block, rows, chosen: True)
    loop = [Block(address, [(k, Constant(0x1111 * (k + 1)), ALU)], branches[k], 'loop-%d' % k)
            for k, address in enumerate(addresses)]
    state = {'next': 0}

    def run(lines, results=True):
        issued = []
        for _ in range(lines):
            issued.append(core.step(loop[state['next'] % 4], results=results))
            state['next'] += 1
        return issued

    def refetch(instance):
        state['next'] = loop.index(instance.block)

    run(240)

    # KILLS IN S2 TO S8
    for stage in range(2, 10):
        issued = run(40)
        target = issued[-(stage - 1)]
        core.flush(target)
        zeros.extend(issued[-min(stage - 1, 7):])
        shown.extend(issued[-20:-(stage - 1)] + issued[-8:-7] * (stage == 9))
        refetch(target)

    # DISCARDED IN S1
    issued = run(40)
    core.step(loop[state['next'] % 4], flush=core.next_id)
    shown.extend(issued[-20:])

    # FLUSH TO THE NEXT ID
    issued = run(40)
    core.flush(core.next_id)
    shown.extend(issued[-20:])

    # RESULTS WAITING IN THE VALIDATION BUFFER
    issued = run(40)
    core.drain()
    waiting = run(4, results=False)
    core.idle(5)
    due = core.now + 1
    for instance in waiting:
        position, source, _latency = instance.block.outputs[0]
        core.schedule(instance, position, source.value(instance.serial), due)
    core.idle(2)
    core.flush(waiting[2])
    refetch(waiting[2])
    run(4, results=False)
    run(60)

    # DISCARDED RESULTS BEHIND THE HEAD OF SLOT MEMORY 2
    # The flushed slot 2 results of the third and fourth block leave buffer 2 after new blocks have taken
    # their IDs. These map all four slots and get their slot 2 value last, so an entry that took a dead
    # head as a write would train early with an old value of slot memory 2. A flush to an idle ID sets
    # the numbering before each round, so that the first dead ID goes round every window entry.
    quad = Block(0x0000_12A0_0000, [(p, Stride((p + 1) << 16, 8 + p), 1) for p in range(4)], None, 'quad')
    core.drain()
    core.idle(model.TRAINING_TIMEOUT + 4)
    for _ in range(6):
        core.step(quad)
        core.idle(12)
    late = {0: 2, 1: 2, 2: 30, 3: 2}
    rounds = []
    for dead in range(model.WINDOW_ENTRIES):
        core.drain()
        core.idle(model.TRAINING_TIMEOUT + 4)
        core.flush((dead - 2) % model.WINDOW_ENTRIES)
        burst = [core.step(quad, results=False) for _ in range(4)]
        core.idle(PIPELINE)
        due = core.now
        for instance in burst:
            for position in (0, 1):
                core.schedule(instance, position, quad.outputs[position][1].value(instance.serial), due)
        # four slot 2 results in one line
        for instance in burst:
            core.schedule(instance, 2, quad.outputs[2][1].value(instance.serial), due + 1)
        for instance in burst[:2]:
            core.schedule(instance, 3, quad.outputs[3][1].value(instance.serial), due + 1)
        core.idle(2)
        core.flush(burst[2])
        reused = [core.step(quad, latencies=late) for _ in range(2)]
        core.drain()
        for _ in range(2 if rounds else 8):
            core.step(quad)
            core.idle(5)
        rounds.append((burst, reused))
    core.drain()

    # A RESULT WITH THE FLUSH THAT DISCARDS ITS BLOCK
    issued = run(40)
    target = issued[-9]
    core.cancel(target)
    core.schedule(target, target.block.outputs[0][0], 0xDEAD, core.now)
    core.flush(target, discarded_results=True)
    refetch(target)
    run(60)

    # FLUSH PAST A BLOCK SELECTED FOR TRAINING
    wide = Block(0x0000_1290_0000, [(p, Stride(p << 8, p + 1), 1) for p in range(4)], None, 'wide')
    for delay in (11, 12, 13, 30):
        core.drain()
        core.idle(60)
        selected = core.step(wide)
        run(delay - 1)
        core.flush(selected)
        core.step(wide)
        run(40)
    core.drain()

    # FLUSHES WHILE REQUESTS WAIT
    # The first flush discards younger lookups of the busy blocks, the second goes back to a burst that
    # has already trained. Both leave the queued requests to train and to be counted. After the second a
    # busy block takes the first ID, so that it writes its own row into the record of the oldest request
    # while the request waits.
    stride, busy = bank0_sharers(core, 0x0000_12C0_0000)
    burst = waiting_round(core, stride, busy, busy_lines=48)
    waiting_flushes = []
    for target in ('busy', 'burst'):
        core.flush(core.instances[-8] if target == 'busy' else burst[0])
        line = core.now - 1
        if target == 'burst':
            core.step(busy[0])
        burst = waiting_round(core, stride, busy, busy_lines=48)
        waiting_flushes.append((line, burst))
    waiting_round(core, stride, busy)

    # FLUSH_ALL AND ROLLBACK, EACH FROM A CORE RESET
    core.restart()
    check_flush_all = flush_all_segment(core)
    core.restart()
    check_rollback = rollback_segment(core)

    case = Case('flush', core, 'Flushes of lookups in S1 to S8, of waiting results, also behind the head of '
                'slot memory 2, to the next ID, past a block selected for training, and the first flush '
                'after reset, then flushes while updates wait in a request queue. Then, each after a core '
                'reset, a flush with flush_all set to the oldest of 64 held blocks and one with it clear '
                'to the next ID, and flushes back past trained instances of a stride block.')
    for instance in zeros:
        require(case.output(instance) == (0, 0, 0), 'flush: killed lookup of line %d predicts' % instance.line)
    for instance in shown:
        require(case.output(instance)[0] != 0, 'flush: lookup of line %d lost its prediction' % instance.line)
    trainings = [(int(words[0]), int(words[3])) for words in map(str.split, case.trace.getvalue().splitlines())
                 if words[1] == 'train']
    dead_ids = set()
    for burst, reused in rounds:
        require([i.wid for i in reused] == [i.wid for i in burst[2:]],
                'flush: the discarded IDs were not taken again')
        dead_ids.update(i.wid for i in reused)
        for instance in reused:
            require(case.output(instance)[0] & 0xF == 0xF,
                    'flush: lookup of line %d does not predict positions 0 to 3' % instance.line)
            arrival = instance.line + PIPELINE + late[2]
            trained = [n for n, wid in trainings if wid == instance.wid and n > instance.line]
            require(trained and trained[0] > arrival,
                    'flush: block of line %d trained before its slot 2 result' % instance.line)
    require(dead_ids == set(range(model.WINDOW_ENTRIES)), 'flush: the dead IDs missed some window entries')
    if REQUEST_QUEUE:
        kinds = {int(words[0]): words[2] for words in map(str.split, case.trace.getvalue().splitlines())
                 if words[1] == 'flush'}
        for (line, after), (kind, least) in zip(waiting_flushes, (('partial', 2), ('all', 1))):
            counted = counted_lookups(case, after)
            require(kinds.get(line) == kind, 'flush: the flush of line %d is not %s' % (line, kind))
            require(counted and case.queued(counted[0][1], line - 1, line - 1) >= 3
                    and case.queued(counted[0][1], line, line) >= 3,
                    'flush: too few requests wait across the flush of line %d' % line)
            require(max(waiting for _i, _p, waiting in counted) >= least,
                    'flush: the lookups after line %d count too few waiting requests' % line)
        reused = core.lookups[waiting_flushes[-1][0] + 1]
        require(reused.wid in [item[0] for item in case.queues[reused.line - 1][counted[0][1]]],
                'flush: the ID of a waiting request is not taken again while it waits')
    case.figures = case.standard_figures()
    check_flush_all(case)
    check_rollback(case)
    return case


# RING
def case_ring():
    core = Core(seed=6)
    core.start()
    core.until(FIRST_PREDICTED)
    blocks = small_loop(0x0000_4560_0000, latency=(14, 28))
    blocks.append(Block(0x0000_4560_1000, [(0, Stride(0x8000_0000, 0x10), (20, 28)),
                                           (4, Constant(0xABCD), (20, 28))], 0, 'ring-extra'))
    phases = []
    phases.append(run_blocks(core, blocks, 350))
    updates = [
        model.ring_word(hist_length0=0, hist_length1=6, hist_length2=16, hist_length3=40,
                        table_enable=0b0111, conf_threshold=2, odds0=8, odds1=4, odds2=0, odds3=0,
                        accuracy_threshold=2),
        model.ring_word(hist_length0=7, hist_length1=20, hist_length2=45, hist_length3=100,
                        table_enable=0b1010, conf_threshold=6, odds0=15, odds1=8, odds2=8, odds3=3,
                        accuracy_threshold=8),
        model.ring_word(predict_enable=0),
    ]
    for word in updates:
        core.ring_update(word)
        phases.append(run_blocks(core, blocks, 350 if word != updates[-1] else 150))
    core.drain()

    # TABLE 0 ALONE, THEN DISABLED
    # With no table enabled, a block that stops writing position 1 leaves a base entry whose slot 0
    # is invalid. Table 0 alone then allocates the row from that entry, and a lookup every line keeps
    # the row's bank busy, so the row stays in the write buffer and every lookup takes it from there.
    # Slot 2 counts down in mode 1, which sets every bit of its pointer field. Table 0 is disabled
    # last, while it still holds the row.
    single = Block(0x0000_4560_2000, [(1, Constant(0x4242), 3), (4, Stride(0x2000, 12), 4),
                                      (6, Stride(0x7000_0000, -1), 5)], None, 'single')
    core.ring_update(model.ring_word(table_enable=0))
    for outputs in (single.outputs, single.outputs[1:]):
        single.outputs = outputs
        for _ in range(40):
            core.step(single)
            core.idle(1)

    core.ring_update(model.ring_word(table_enable=0b0001))
    alone = run_blocks(core, [single], 200)

    core.ring_update(model.ring_word(table_enable=0))
    disabled = run_blocks(core, [single], 100)
    core.drain()

    case = Case('ring', core, 'Three ring updates that change lengths, enables, thresholds and odds, '
                'then clear predict_enable, then table 0 alone and table 0 disabled with a row in use.')
    require(all(case.output(i) == (0, 0, 0) for i in phases[-1]), 'ring: predictions with predict_enable 0')
    require(any(case.output(i)[1] for i in phases[1]), 'ring: nothing confident after the first update')
    providers = {line: provider for line, _blocked, provider in case.trace_lookups(single.address)
                 if provider is not None}
    require({providers[i.line] for i in alone[100:] if i.line in providers} == {0},
            'ring: table 0 alone does not provide')
    require({providers[i.line] for i in disabled if i.line in providers} == {model.PROVIDER_BASE},
            'ring: a disabled table 0 provides')
    for instance in alone[100:]:
        require(case.output(instance)[0] == (1 << 4) | (1 << 6),
                'ring: lookup of line %d does not predict positions 4 and 6 alone' % instance.line)
        for position in (4, 6):
            require(case.prediction(instance, position)[2] == instance.values[position],
                    'ring: lookup of line %d mispredicts position %d' % (instance.line, position))
    history = core.lines[disabled[-1].line - 1].fetch_hist
    index, tag = model.table_index_and_tag(single.address, history, DEFAULT_LENGTHS[0])
    table0 = case.predictor.partitions[0]
    held = table0.buffered_row(index)
    entry = table0.buffer[held][1] if held is not None else table0.read_row(index)
    require(entry.tag == tag and not entry.slots[0].valid and entry.slots[2].pointer == 0x1F,
            'ring: table 0 lost the row of the single block')
    case.figures = case.standard_figures()
    for number, phase in enumerate(phases):
        case.figures['confident_positions_phase%d' % number] = sum(
            bin(case.output(i)[1]).count('1') for i in phase)
    return case


# SLOTS
def case_slots():
    core = Core(seed=7)
    core.start()
    core.until(FIRST_PREDICTED)
    ends_early = Block(0x0000_5670_0180, [(p, Stride(p * 1000, p + 2), (6, 10)) for p in (1, 2, 3, 4)],
                       0, 'early')
    blocks = [
        Block(0x0000_5670_0000, [(1, Stride(10, 1), 4), (6, Constant(0x600), 12)], None, 'two'),
        Block(0x0000_5670_0060, [(0, Constant(7), 3), (2, Stride(0, 8), 5), (3, Stride(1 << 40, 1 << 20), 14),
                                 (5, Constant(-1), 9)], 0, 'four'),
        Block(0x0000_5670_00C0, [(p, Stride(p, p + 1), 3 + p) for p in (0, 1, 2, 4, 5, 7)], None, 'six'),
        ends_early,
        Block(0x0000_5670_0240, [(0, Stride(3, 3), 3), (3, Constant(0x33), 4), (5, Stride(0x500, 5), 30)],
              1, 'late'),
    ]
    issued = []
    for round_number in range(170):
        for block in blocks:
            latencies = None
            if block is ends_early and round_number % 3 == 2:
                latencies = {1: 6, 2: 7}
            issued.append(core.step(block, latencies=latencies))
            core.idle(1)

    # SHARED BASE ROW, FROM A CORE RESET
    core.restart()
    check_shared_row = shared_row_segment(core)

    case = Case('slots', core, 'Blocks with 2, 4 and 6 values, a block that ends early and a late load '
                'that claims a free slot. Then, after a core reset, a block trained from the base table, '
                'a block with the same base row and four values at other positions, and a confident slot '
                'whose result comes too late once.')
    case.figures = case.standard_figures()
    case.figures.update(case.accuracy_figures(issued[-500:]))
    check_shared_row(case)
    return case


# COLLIDE
def case_collide():
    core = Core(seed=8)
    core.start()
    core.until(FIRST_PREDICTED)
    blocks = [Block(0x0000_6780_0000 + 0x20 * k, [(k % 8, Constant(0x1000 + k), None)], [None, 0][k % 2],
                    'one-value-%d' % k) for k in range(16)]
    for burst in (8, 5):
        for group in range(100):
            issued = [core.step(blocks[(group * burst + k) % 16], results=False) for k in range(burst)]
            due = core.now + PIPELINE + 4
            for instance in issued:
                position, source, _latency = instance.block.outputs[0]
                core.schedule(instance, position, source.value(instance.serial), due)
        core.drain()
        if burst == 8:
            fives_start = core.now
    core.idle(10)

    # LAST RESULT ON EACH LANE
    # A block with four values gets three results, then its last one behind k results of younger blocks,
    # so it arrives on lane k and readies the block. Every ninth round four results on slot memory 3 come
    # first, so the last one is dropped and its untrained mark readies the block instead. The blocks of
    # the bursts time out first, so that the block is the oldest waiting one when its last result comes.
    core.idle(model.TRAINING_TIMEOUT)
    lanes_start = core.now
    four = Block(0x0000_6790_0000, [(p, Stride(p << 12, 3 + p), None) for p in range(4)], None, 'four')
    others = [Block(0x0000_6790_0400 + 0x20 * k, [(4 + p, Constant(0x700 * k + p), None) for p in range(4)],
                    [None, 0][k % 2], 'others-%d' % k) for k in range(4)]
    last_results = []
    for round_number in range(99):
        lane = round_number % 9
        dropping = lane == 8
        last = core.step(four, results=False)
        younger = [core.step(block, results=False) for block in others]
        due = last.line + PIPELINE + 3
        for position in range(3):
            core.schedule(last, position, four.outputs[position][1].value(last.serial), due)
        ahead = []
        for instance in younger:
            for position, source, _latency in instance.block.outputs:
                ahead.append((instance, position, source.value(instance.serial)))
        if dropping:
            first = [item for item in ahead if item[1] == 7]
            rest = [item for item in ahead if item[1] != 7]
        else:
            first = ahead[:lane]
            rest = ahead[lane:]
        for instance, position, value in first:
            core.schedule(instance, position, value, due + 2)
        core.schedule(last, 3, four.outputs[3][1].value(last.serial), due + 2)
        for instance, position, value in rest:
            core.schedule(instance, position, value, due + 3)
        last_results.append((last, due + 2, len(first)))
        core.until(last.line + 20)
    core.drain()
    core.idle(10)

    case = Case('collide', core, 'Bursts of eight and of five results a line on one slot memory at one '
                'lookup a line, then the last result of a block on each lane.')
    drops = case.predictor.vbuf_drop_lines
    require(drops, 'collide: the validation buffer never dropped')
    lane_drops = [n for n in drops if n >= lanes_start]
    require(len(lane_drops) == 11, 'collide: %d drops where 11 last results should drop' % len(lane_drops))
    trainings = [(int(words[0]), int(words[3])) for words in map(str.split, case.trace.getvalue().splitlines())
                 if words[1] == 'train']
    for instance, line, lane in last_results:
        sampled = core.lines[line - 1]
        on_lane = ((sampled.exe_wid >> (6 * lane)) & 0x3F, (sampled.exe_slot >> (3 * lane)) & 7)
        require(on_lane == (instance.wid, 3),
                'collide: the last result of line %d is not on lane %d' % (line, lane))
        trained = [n for n, wid in trainings if wid == instance.wid and n > line]
        require(trained and trained[0] <= line + 4,
                'collide: block of line %d not trained soon after its last result' % instance.line)
    case.figures = case.standard_figures()
    case.figures['vbuf_drops_bursts_of_8'] = sum(1 for n in drops if n < fives_start)
    case.figures['vbuf_drops_bursts_of_5'] = sum(1 for n in drops if fives_start <= n < lanes_start)
    return case


# CLASSES
def case_classes():
    core = Core(seed=9)
    core.start()
    core.until(FIRST_PREDICTED)
    blocks = []
    for number, load in enumerate((4, 12, 24, 30)):
        outputs = [(0, Stride(0x4000 * (number + 1), 8), load),     # load
                   (1, Stride(number, 1), 3),                        # independent ALU op
                   (2, Stride(0x100 * number, 16), load + 1)]        # ALU op on the load
        blocks.append(Block(0x0000_7890_0000 + 0x40 * number, outputs, [None, 0, None, 1][number],
                            'classes-%d' % number))
    # A lookup every other line leaves each request's bank free in its R0 cycle.
    issued = []
    for _ in range(180):
        for block in blocks:
            issued.append(core.step(block))
            core.idle(1)
    core.drain()

    # CONFIDENT MISSES
    # Long loads always increment, so each block is confident again a few trainings after a jump of its
    # value, and its failure-list entry counts down and releases it. A jump is too wide for a stride,
    # so the slot predicts the new value from its next training. Each block comes back every 64 lines,
    # after its previous instance has trained. The 16 blocks jump together every 12 instances, so the
    # insertions wrap the list, and the second jump of some blocks lands while they are blocked.
    jumps = []
    for number in range(16):
        jump_at = [12, 24, 36, 48] + [30] * (number % 4 == 0)
        values = Sequence([0x1_0000 * (number + 1) + 0x40_0000 * sum(1 for n in jump_at if serial >= n)
                           for serial in range(4096)])
        jumps.append(Block(0x0000_78A0_0000 + 0x20 * number, [(number % 8, values, 30)], None,
                           'jumps-%d' % number))
    for _ in range(64):
        for block in jumps:
            core.step(block)
            core.idle(3)

    # EXACT VALUES AND ACCURACY BY BLOCK, EACH FROM A CORE RESET
    core.restart()
    check_exact = exact_segment(core)
    core.restart()
    check_accuracy = accuracy_segment(core)
    core.restart()
    check_rows = accuracy_rows_segment(core)

    case = Case('classes', core, 'A load, an independent ALU op and a dependent ALU op one line after the '
                'load, with the load at 12, 20, 32 and 38 lines after the lookup, then loads that jump '
                'while confident. Then, each after a core reset, a long load whose value alternates '
                'between two values with the same exclusive OR of their bytes, a stride block and a '
                'block of random values looked up in turn, with long loads in both, and, with every odds '
                'at 0, blocks on all 32 accuracy rows whose values in each class miss twice and then '
                'stay correct.')
    case.figures = case.standard_figures()
    for klass in range(4):
        case.figures['validated_class%d' % klass] = case.predictor.classes_validated[klass]
        case.figures['increments_class%d' % klass] = case.predictor.increments_granted[klass]
    case.figures.update(case.accuracy_figures(issued[-400:]))

    # Every stretch of blocked lookups of a block must end in a lookup that shows its load confident.
    releases = 0
    for block in jumps:
        position = block.outputs[0][0]
        lookups = case.trace_lookups(block.address)
        for before, after in zip(lookups, lookups[1:]):
            if before[1] and not after[1]:
                releases += 1
                shown = case.outputs[after[0] + PIPELINE - 1][1] >> position & 1
                require(shown, 'classes: %s released at line %d without a confident load'
                        % (block.name, after[0]))
        require(not lookups[-1][1], 'classes: %s still blocked at the end' % block.name)
    require(releases > model.FAILURE_ENTRIES, 'classes: %d releases from the failure list' % releases)
    case.figures['failure_list_releases'] = releases
    check_exact(case)
    check_accuracy(case)
    check_rows(case)
    return case


# WINDOW
def case_window():
    core = Core(seed=10)
    core.start()
    core.until(FIRST_PREDICTED)

    # 64 BLOCKS IN FLIGHT
    # The second result of each block comes 63 lines after its lookup, so the core holds 64 blocks.
    blocks = [Block(0x0000_89A0_0000 + 0x20 * k, [(k % 4, Stride(k << 12, 1), ALU), (5, Constant(k), 55)],
                    [None, 0][k % 2], 'full-%d' % k) for k in range(16)]
    run_blocks(core, blocks, 400)
    core.drain()

    # TRAINING IN TRANSIT
    # Four results at once make the block ready exactly 11 lines after its lookup.
    block = Block(0x0000_89B0_0000, [(p, Stride(p * 0x100, 3 + p), 1) for p in range(4)], None, 'transit')
    offsets = list(range(10, 17))
    checked = []
    for round_number in range(6 * len(offsets)):
        offset = offsets[round_number % len(offsets)]
        core.idle(20)
        core.step(block)
        core.idle(offset - 1)
        second = core.step(block)
        if round_number >= 4 * len(offsets):
            checked.append(second)
    core.drain()

    # A BLOCK THAT NEVER VALIDATES
    silent = Block(0x0000_89A0_0400, [(2, Constant(5), None)], 1, 'silent')
    for _ in range(3):
        run_blocks(core, blocks, 20)
        core.step(silent)
        run_blocks(core, blocks, 20)
        core.drain()

    case = Case('window', core, '64 blocks in flight with reused IDs, training in transit between S1 and '
                'S4, and a block that never validates.')
    require(core.most_in_flight == model.WINDOW_ENTRIES, 'window: the core never held 64 blocks')
    for instance in checked:
        for position, value in instance.values.items():
            valid, _confident, predicted = case.prediction(instance, position)
            require(valid and predicted == value, 'window: lookup of line %d, position %d predicts %x for %x'
                    % (instance.line, position, predicted, value))
    case.figures = case.standard_figures()
    case.figures['blocks_in_flight_max'] = core.most_in_flight
    return case


# MEMORY
def same_base_index(address, start):
    target = model.base_index_of(address)
    candidate = start
    while model.base_index_of(candidate) != target:
        candidate += 32
    return candidate


def case_memory():
    core = Core(seed=11)
    core.start()
    core.until(FIRST_PREDICTED)
    patterns = [0x5555_5555_5555_5555, 0xAAAA_AAAA_AAAA_AAAA, 0x3333_3333_CCCC_CCCC, 0x0F0F_0F0F_F0F0_F0F0]
    alternating = Sequence([p for p in patterns * 4 for _ in range(25)])
    moved = Block(0x0000_9AB0_0080, [(3, Stride(0x7F, 1), ALU)], None, 'moves')
    shared = 0x0000_9AB0_00C0
    blocks = [
        Block(0x0000_9AB0_0000, [(1, stride_changes(1000, 3, 4, 40), LOAD),
                                 (4, stride_changes(0x10_0000, 0x30, 0x40, 40), ALU)], None, 'three-four'),
        Block(0x0000_9AB0_0040, [(2, alternating, LOAD), (6, Sequence(patterns * 50), ALU)], 0, 'patterns'),
        moved,
        Block(shared, [(0, Constant(0x155_5555), ALU), (5, Constant(0x2AA_AAAA), ALU)], None, 'base-a'),
        Block(same_base_index(shared, 0x0000_9AC0_0000), [(3, Constant(0x2AA_AAAA), ALU),
                                                          (4, Constant(0x155_5555), ALU)], 1, 'base-b'),
    ]
    # A lookup every other line leaves each request's bank free in its R0 cycle.
    issued = []
    for round_number in range(220):
        if round_number == 90:
            moved.outputs = [(4, Stride(0x80, 1), ALU)]
        for block in blocks:
            issued.append(core.step(block))
            core.idle(1)
    core.drain()

    # UPPER HALVES THAT WRAP THE BUFFER
    # One load's upper half takes 40 values in turn, so each of its trainings replaces an entry of the
    # high-half buffer, and the entry of the other load's fixed upper half is replaced every 32 of them.
    uppers = Sequence([((0x1234 + 0x111 * (n % 40)) << 32) | 0x100 for n in range(4096)])
    turning = Block(0x0000_9AD0_0000, [(1, uppers, ALU)], None, 'turning')
    fixed = 0x7654_3210_0000_0040
    kept = Block(0x0000_9AD0_0020, [(6, Constant(fixed), ALU)], None, 'kept')
    wrapped = []
    for _ in range(120):
        core.step(turning)
        core.idle(1)
        wrapped.append(core.step(kept))
        core.idle(1)
    core.drain()

    # TABLE 1 ON TOP
    # Tables 2 and 3 are disabled, so the stride block and the fill blocks stop climbing at table 1.
    core.ring_update(model.ring_word(table_enable=0b0011))
    stride, busy = bank0_sharers(core, 0x0000_9AE0_0000)
    avoid = [block.address for block in [stride] + busy]
    on_bank0 = lambda block, rows, chosen: all(row & 1 == 0 for row in rows)
    fillers = [Block(address, [(k + 4, Stride(0x5_0000 * (k + 1), 8 + k), 35)], 0, 'fill-%d' % k)
               for k, address in enumerate(choose_loop(0x0000_9AF0_0000, [0] * 4, on_bank0, avoid))]
    avoid += [block.address for block in fillers]
    for number in range(160):
        core.step(fillers[number % 4])
        core.idle(1)
    core.drain()
    core.idle(20)

    # A LOOKUP IN THE FIRST QUEUE CYCLE OF ENTRY 2
    # The four fill rows take every buffer row of table 1 and stay there while bank 0 is read every line,
    # so three updates of the stride block find no room and take queue entries 0, 1 and 2. The last
    # lookup reaches S4 in the first queue cycle of the third update, which it still counts in the window.
    rotation = []
    for k in range(4):
        rotation += [fillers[k], busy[k % len(busy)]]
    planned = {120: stride, 121: stride, 122: stride, 171: stride}
    filled = {}
    for offset in range(240):
        filled[offset] = core.step(planned.get(offset, rotation[offset % len(rotation)]))
    core.drain()
    core.idle(20)

    # AN ALLOCATION BEHIND AN UPDATE OF ITS ROW IN TABLE 1
    # As in the loops case, but the sharer allocates in table 1 on its second training. The update
    # waits alone, in queue entry 0, because each entry's term of the arrival's same-row block is
    # ORed onto those of the entries below it, so entry 0's term reaches every partial OR.
    row = table_rows(stride.address, 0)[1]
    taken = set(table_rows(block.address, 0)[1] for block in [stride] + busy + fillers)
    free_even = lambda block, rows, chosen: all(r & 1 == 0 and r not in taken for r in rows)
    ahead = Block(choose_loop(0x0000_9B00_0000, [0], free_even, avoid)[0], [(1, Stride(0x3_0000, 40), 35)], 0,
                  'ahead')
    same_row = lambda block, rows, chosen: rows == [row] * model.TABLES
    sharer = Block(choose_loop(0x0000_9B10_0000, [0], same_row, avoid + [ahead.address])[0],
                   [(6, Noise(53), 35)], 0, 'sharer')
    for number in range(120):
        core.step(ahead)
        core.step(sharer if number == 0 else None)
    core.drain()
    core.idle(20)

    planned = {0: stride, 8: sharer, 56: ahead, 66: stride}
    sharing = {}
    for offset in range(74):
        sharing[offset] = core.step(planned.get(offset, busy[offset % len(busy)] if offset >= 40 else None))
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    case = Case('memory', core, 'Strides of 3 then 4, alternating bit patterns, a moved offset and two '
                'blocks on one base row, over reused rows and window IDs, then upper halves that wrap the '
                'high-half buffer.')
    predicted = [case.prediction(instance, 6) for instance in wrapped]
    replaced = sum(1 for valid, _confident, value in predicted
                   if valid and value != fixed and value & model.MASK32 == fixed & model.MASK32)
    require(replaced >= 2, 'memory: the high-half entry of the fixed load was never replaced')
    check_steady(case, 'stride of 3 then 4', [i for i in issued[-150:] if i.block is blocks[0]],
                 need_confident=False)
    for instance in issued[-150:]:
        if instance.block is blocks[0]:
            for position, value in instance.values.items():
                require(case.prediction(instance, position)[2] == value,
                        'memory: stride of 4 mispredicted at line %d' % instance.line)
    if REQUEST_QUEUE:
        waiting = lambda line: [wid for wid, _row, _tag, _counted in case.queues[line - 1][1]]
        providers = {line: provider for line, _blocked, provider in case.trace_lookups(stride.address)}

        # lookup in the first queue cycle of entry 2
        burst = [filled[offset].wid for offset in (120, 121, 122)]
        decisive = filled[171]
        first = next(line for line in range(filled[120].line, decisive.line + 3) if waiting(line))
        require(not waiting(first - 1) and waiting(first) == burst[:1] and waiting(first + 1) == burst[:2]
                and waiting(first + 2) == burst, 'memory: the stride updates do not fill queue entries 0 to 2')
        require(all(case.free_rows[line - 1][1] == 0 for line in range(first - 1, first + 3)),
                'memory: a buffer row of table 1 is free while the stride updates arrive')
        counted = [item[3] for item in case.queues[decisive.line + 1][1]]
        require(first + 2 == decisive.line + 2 and counted == [True, True, False],
                'memory: the lookup of line %d does not reach S4 in the first queue cycle of entry 2'
                % decisive.line)
        valid, _confident, predicted = case.prediction(decisive, 3)
        require(providers.get(decisive.line) == 1 and valid and predicted == decisive.values[3],
                'memory: the lookup of line %d does not hit its own entry in table 1' % decisive.line)

        # allocation behind the update of its row
        decisive = sharing[66]
        update = sharing[0].wid
        allocation = sharing[8].wid
        entered = {}
        for line in range(sharing[0].line, decisive.line + 3):
            for wid in waiting(line):
                entered.setdefault(wid, line)
        require(all(wid in entered for wid in [update, allocation]),
                'memory: a request of the shared rows never waits in table 1')
        arrival = entered[allocation]
        require(not waiting(entered[update] - 1) and waiting(entered[update]) == [update],
                'memory: the stride update does not take the first place in an empty queue')
        require(waiting(arrival - 1) == [update] and waiting(arrival) == [update, allocation],
                'memory: the allocation does not arrive behind the waiting update of its row alone')
        require(case.free_rows[arrival - 1][1] > 0, 'memory: no buffer row free when the allocation arrives')
        require(waiting(decisive.line + 1) == [update, allocation],
                'memory: the update does not wait until the lookup reads its row')
        sharer_providers = {line: provider for line, _blocked, provider in case.trace_lookups(sharer.address)}
        require(sharer_providers.get(sharing[8].line) == 0, 'memory: the sharer does not allocate in table 1')
        valid, _confident, predicted = case.prediction(decisive, 3)
        require(providers.get(decisive.line) == 1 and valid and predicted == decisive.values[3],
                'memory: the lookup of line %d does not hit its own entry in table 1' % decisive.line)
    case.figures = case.standard_figures()
    case.figures['high_half_replaced'] = replaced
    return case


# WINDOW TRACE
def trace_lookups_of(case, address):
    # (line, window ID, in-flight count) of each lookup of the address, from the model's trace
    found = []
    for text in case.trace.getvalue().splitlines():
        words = text.split()
        if words[1] == 'lookup' and int(words[2], 16) == address:
            found.append((int(words[0]), int(words[4]), int(words[6])))
    return found


def strides_past(value, start, step):
    # how many strides of the low half lie between start and value
    distance = (value - start) & model.MASK32
    for count in range(-256, 257):
        if (count * step) & model.MASK32 == distance:
            return count
    return None


def check_code(value):
    # exclusive OR of the value's eight bytes
    code = 0
    for shift in range(0, 64, 8):
        code ^= (value >> shift) & 0xFF
    return code


# FLUSH OF 64 HELD BLOCKS
# The block keeps a free slot, so each instance trains at the time-out, 48 lines after its lookup.
# After 64 lookups on consecutive lines the first 16 have trained and 48 still wait, and the core
# holds all 64, so the oldest ID is also the next one. With flush_all set the flush to it discards
# all 64 and the next lookup counts only itself. With flush_all clear it discards nothing and the
# next lookup counts 48 older instances.
def flush_all_segment(core):
    first, second = Stride(0x3000, 6), Stride(0x7FF0_0000, -2)
    held = Block(0x0000_BC10_0040, [(1, first, 22), (4, second, 22), (6, Constant(0x66), None)], None, 'held')
    rounds = []
    for flush_all in (True, False):
        for _ in range(120):
            core.step(held)
            core.idle(3)
        core.drain()
        core.idle(model.TRAINING_TIMEOUT + 4)
        issued = [core.step(held) for _ in range(model.WINDOW_ENTRIES)]
        oldest = issued[0]
        if flush_all:
            core.flush(oldest, flush_all=True)
            held.instances = oldest.serial
        else:
            core.flush(core.next_id)
        after = core.step(held)
        core.idle(3)
        for _ in range(40):
            core.step(held)
            core.idle(3)
        core.drain()
        core.idle(model.TRAINING_TIMEOUT + 4)
        rounds.append((flush_all, issued, after))

    def check(case):
        counts = {line: count for line, _wid, count in trace_lookups_of(case, held.address)}
        for flush_all, issued, after in rounds:
            oldest = issued[0]
            label = 'flush_all: flush with flush_all %d' % flush_all
            # By the next lookup the time-out has freed the 16 oldest, and the 17th is in training.
            freed = after.line - oldest.line - model.TRAINING_TIMEOUT - 1
            require(after.wid == oldest.wid, '%s: the next lookup does not take the oldest ID' % label)
            # the held lookups in S2 to S8 die with the flush when it discards them
            shown = issued[-PIPELINE]
            for position in (1, 4):
                valid, confident, predicted = case.prediction(shown, position)
                require(valid and confident and predicted == shown.values[position],
                        '%s: the held lookups are not confident and correct' % label)
            killed = [instance for instance in issued[-(PIPELINE - 1):] if case.output(instance) != (0, 0, 0)]
            require(bool(killed) != flush_all, '%s: %d of the held lookups in S2 to S8 predict' % (label, len(killed)))
            valid, confident, predicted = case.output(after)
            require(valid == 0x12, '%s: the next lookup predicts positions %x' % (label, valid))
            for position, source in ((1, first), (4, second)):
                value = (predicted >> (64 * position)) & MASK64
                past = strides_past(value, source.value(oldest.serial), source.step)
                if flush_all:
                    require(counts.get(after.line) == 1 and past is not None and 14 <= past <= 17 and not confident,
                            '%s: the next lookup counts %s and predicts %s strides past the oldest (confident %x)'
                            % (label, counts.get(after.line), past, confident))
                else:
                    require(counts.get(after.line) == 1 + model.WINDOW_ENTRIES - freed and past == model.WINDOW_ENTRIES
                            and value == after.values[position],
                            '%s: the next lookup counts %s and predicts %s strides past the oldest'
                            % (label, counts.get(after.line), past))

    return check


# EXACT CORRECTNESS
# The two values differ in two bytes whose exclusive OR is the same, so a check code cannot tell them
# apart. Every prediction repeats the value before, so every one is wrong.
def exact_segment(core):
    values = (0x5BE8_4313_25E5_0044, 0x5BE8_4313_25E4_0144)
    alternating = Sequence([values[n % 2] for n in range(4096)])
    block = Block(0x0000_BC20_0000, [(7, alternating, 28)], None, 'alternating')
    issued = []
    for _ in range(40):
        issued.append(core.step(block))
        core.idle(68)
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    def check(case):
        require(check_code(values[0]) == check_code(values[1]) and values[0] != values[1],
                'exact: the two values do not share a check code')
        alike = 0
        for instance in issued:
            valid, confident, predicted = case.prediction(instance, 7)
            require(not confident, 'exact: lookup of line %d is confident' % instance.line)
            if valid and predicted != instance.values[7] and check_code(predicted) == check_code(instance.values[7]):
                alike += 1
        require(alike >= 30, 'exact: only %d wrong predictions share the check code of their result' % alike)
        case.figures['wrong_with_same_code'] = alike

    return check


# SHARED BASE ROW
# The second block's number differs from the first one's in bits 0 and 10, so both have one base row
# but their own signatures, rows and tags. Its first lookups take the first block's base slots.
def shared_row_segment(core):
    first = Block(0x0000_BC30_0000, [(0, Constant(0x1_1111), 22), (1, Constant(0x2_2222), 22)], None, 'owner')
    other = Block(first.address ^ (1 << 5) ^ (1 << 15),
                  [(4 + k, Stride(0x1000 * (k + 1), k + 1), 28) for k in range(4)], None, 'sharer')
    owner = core.step(first)
    core.until(owner.line + 80)
    issued = []
    for _ in range(300):
        issued.append(core.step(other))
        core.idle(3)
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    # A LATE RESULT
    # One result of a confident slot comes after the time-out, so the slot is stale in that training.
    # It drops below the threshold and stays valid.
    late = Block(0x0000_BC30_4000, [(2, Stride(0x9000, 7), 28), (5, Stride(0x50_0000, -5), 28)], None, 'late')
    timely = []
    for _ in range(120):
        timely.append(core.step(late))
        core.idle(3)
    lost = core.step(late, latencies={2: 28, 5: 60})
    core.idle(3)
    after = []
    for _ in range(40):
        after.append(core.step(late))
        core.idle(3)
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    def check(case):
        require(model.base_index_of(first.address) == model.base_index_of(other.address)
                and model.signature_of(first.address) != model.signature_of(other.address)
                and all(a != b for a, b in zip(table_rows(first.address, 0), table_rows(other.address, 0))),
                'shared_row: the blocks do not share the base row alone')
        require(case.output(issued[0])[0] == 0x03, 'shared_row: the first lookup does not take the base slots '
                'of the other block (positions %x)' % case.output(issued[0])[0])
        for instance in issued[-100:]:
            valid, _confident, _values = case.output(instance)
            require(valid == 0xF0, 'shared_row: lookup of line %d predicts positions %x' % (instance.line, valid))
        check_steady(case, 'shared_row', issued[-100:])

        require(all(case.prediction(instance, 5)[:2] == (1, 1) for instance in timely[-20:] + [lost]),
                'shared_row: the late slot is not confident before its late result')
        require(all(case.prediction(instance, 5)[0] for instance in after),
                'shared_row: the slot with a late result stops predicting')
        trained = [int(words[0]) for words in map(str.split, case.trace.getvalue().splitlines())
                   if words[1] == 'train' and int(words[3]) == lost.wid and int(words[0]) > lost.line]
        seen = next(instance for instance in after if instance.line > trained[0])
        require(case.prediction(seen, 5)[:2] == (1, 0),
                'shared_row: the slot with a late result is not below the threshold at line %d' % seen.line)
        check_steady(case, 'shared_row after the late result', after[-10:])

    return check


# ACCURACY BY BLOCK
# A stride block and a block of random values alternate, so their trainings alternate too. Each
# training of the random block counts four misses against its accuracy row.
def accuracy_segment(core):
    addresses = choose_loop(0x0000_BC40_0000, [None, None], lambda block, rows, chosen: True)
    while model.signature_of(addresses[0]) & 0x1F == model.signature_of(addresses[1]) & 0x1F:
        addresses = choose_loop(addresses[1] + 32, [None, None], lambda block, rows, chosen: True)
    stride = Block(addresses[0], [(2 * k, Stride(0x4000 * (k + 1), 4 * k + 4), 28) for k in range(4)], None,
                   'stride')
    noise = Block(addresses[1], [(2 * k + 1, Noise(61 + k), 28) for k in range(4)], None, 'noise')
    issued = []
    noisy = []
    for _ in range(500):
        issued.append(core.step(stride))
        core.idle(1)
        noisy.append(core.step(noise))
        core.idle(1)
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    def check(case):
        require(model.signature_of(stride.address) & 0x1F != model.signature_of(noise.address) & 0x1F,
                'accuracy: the blocks share an accuracy row')
        check_steady(case, 'accuracy', issued[-200:])
        wrong = 0
        for instance in noisy[-200:]:
            for position, value in instance.values.items():
                valid, _confident, predicted = case.prediction(instance, position)
                wrong += bool(valid) and predicted != value
        require(wrong >= 760, 'accuracy: only %d of the random block\'s last 800 values are predicted wrong' % wrong)
        for name, value in case.accuracy_figures(issued[-200:]).items():
            case.figures['stride_block_' + name] = value

    return check


# ACCURACY ROWS
# 32 blocks on consecutive numbers cover every accuracy row, each with one value in each latency
# class. Each value is predicted wrong in the block's second and third instance, which takes every
# class counter of its row from 8 to 0, and right from the fourth on. With the odds of every class at
# 0 a correct slot increments whenever its counter is at the threshold, so the slots stay unconfident
# through the four trainings that bring the counters back, and become confident four trainings later.
# Each block comes back every 64 lines, after its previous instance has trained.
def accuracy_rows_segment(core):
    word = model.ring_word(odds0=0, odds1=0, odds2=0, odds3=0)
    core.drain()
    ring_line = core.now
    core.ring_update(word)
    latencies = (2, 9, 18, 30)
    blocks = []
    for number in range(model.ACCURACY_ROWS):
        outputs = []
        for klass, latency in enumerate(latencies):
            value_number = 4 * number + klass
            wrong = [0x2000_0000 | ((0x0135_79BD * (value_number + 1) + 0x0F0F_0000 * n) & 0x1FFF_FFFF)
                     for n in (1, 2)]
            right = 0x1000 * value_number + 0x55
            outputs.append(((number + 2 * klass) % 8, Sequence(wrong + [right]), latency))
        blocks.append(Block(0x0000_BC60_0000 + 0x20 * number, outputs, None, 'row-%d' % number))
    issued = {block: [] for block in blocks}
    for _ in range(14):
        for block in blocks:
            issued[block].append(core.step(block))
            core.idle(1)
    core.drain()
    core.idle(model.TRAINING_TIMEOUT)

    def check(case):
        config = model.Config(word)
        first = issued[blocks[0]][0].line
        applied = [int(words[2], 16) for words in map(str.split, case.trace.getvalue().splitlines())
                   if words[1] == 'configuration' and ring_line < int(words[0]) < first]
        require(applied == [word], 'accuracy_rows: the odds are not all 0 before the first lookup')
        rows = set(model.signature_of(block.address) % model.ACCURACY_ROWS for block in blocks)
        require(len(rows) == model.ACCURACY_ROWS, 'accuracy_rows: the blocks cover %d rows' % len(rows))
        trainings = case.trainings()
        for block in blocks:
            row = model.signature_of(block.address) % model.ACCURACY_ROWS
            instances = issued[block]
            trained = [min(line for line in trainings[instance.wid] if line > instance.line) for instance in instances]
            require(all(line < after.line for line, after in zip(trained, instances[1:])),
                    'accuracy_rows: %s is looked up again before its training' % block.name)
            for position, source, latency in block.outputs:
                klass = model.latency_class(latency + PIPELINE)
                label = 'accuracy_rows: %s, class %d' % (block.name, klass)
                lowest = min(counters[klass] for line, counters in case.accuracy_rows[row] if line >= first)
                require(lowest < config.accuracy_threshold,
                        '%s: the counter of row %d stays at %d or more' % (label, row, lowest))

                # trainings of a correct slot, split by the counter before them
                starved = 0
                increments = 0
                for instance, line in zip(instances, trained):
                    valid, confident, predicted = case.prediction(instance, position)
                    correct = valid and predicted == source.value(instance.serial)
                    require(not confident or increments >= config.threshold,
                            '%s: lookup of line %d is confident after %d increments'
                            % (label, instance.line, increments))
                    if correct and case.accuracy_counter(row, klass, line - 1) < config.accuracy_threshold:
                        starved += 1
                    elif correct:
                        increments += 1
                require(starved >= config.threshold,
                        '%s: only %d correct trainings below the accuracy threshold' % (label, starved))
                valid, confident, predicted = case.prediction(instances[-1], position)
                require(valid and confident and predicted == source.value(instances[-1].serial),
                        '%s: the last lookup is not confident and correct' % label)
        case.figures['accuracy_rows_covered'] = len(rows)

    return check


# ROLLBACK
# Each round looks the block up k times, each instance training as soon as its results are in, then
# flushes to the j-th of them (counted from 1) once all have trained, and fetches the block again
# from there. The tables then hold k - j + 1 trainings that the flush discarded.
def rollback_segment(core):
    sources = [Stride(0x10_0000 * (p + 1), p + 3) for p in range(4)]
    block = Block(0x0000_BC50_0000, [(p, sources[p], 28) for p in range(4)], None, 'rollback')
    other = Block(0x0000_BC50_0400, [(5, Constant(0x5555), 28)], None, 'other')
    mixed = Block(0x0000_BC50_0800, [(0, sources[0], 28)] + [(p, Constant(0x1000 * p), 28) for p in (1, 2, 3)],
                  None, 'mixed')

    def fetch(target, count, latencies=None):
        issued = []
        for _ in range(count):
            issued.append(core.step(target, latencies=latencies))
            core.idle(2)
        return issued

    def settle():
        core.drain()
        core.idle(20)

    def flush_back(target, trained, back, flush_all=False):
        before = fetch(target, trained)
        core.idle(47)
        require(all(item[2].discarded for item in core.pending), 'rollback: results outstanding at the flush')
        flushed = before[back - 1]
        core.flush(flushed, flush_all=flush_all)
        target.instances = flushed.serial
        return before

    fetch(block, 80)
    settle()
    rounds = []
    for trained, back in ((6, 1), (9, 5), (12, 10), (8, 2), (11, 2), (10, 7)):
        before = flush_back(block, trained, back)
        rounds.append(('k %d j %d' % (trained, back), before, back, fetch(block, 90)))
        settle()

    # Another block takes the flushed IDs first, which must leave the block rolled back.
    passed = flush_back(block, 8, 3)
    taken = fetch(other, 10)
    rounds.append(('k 8 j 3 after another block', passed, 3, fetch(block, 90)))
    settle()

    # All 64 held blocks have trained, so P is W when flush_all discards them.
    before = flush_back(block, model.WINDOW_ENTRIES, 1, flush_all=True)
    rounds.append(('flush_all with every held block trained', before, 1, fetch(block, 90)))
    settle()

    # The first re-fetched instances of the mixed block get no result at position 0, so their
    # trainings check nothing and the block stays rolled back until the first one with every result.
    fetch(mixed, 80)
    settle()
    before = flush_back(mixed, 7, 2)
    unchecked = fetch(mixed, 4, latencies={0: None, 1: 28, 2: 28, 3: 28})
    checked = fetch(mixed, 86)
    rounds.append(('k 7 j 2 with unchecked trainings', before, 2, unchecked + checked))
    settle()

    def check(case):
        for label, before, back, again in rounds:
            label = 'rollback: round %s' % label
            check_steady(case, label + ' before the flush', before)
            for instance in again:
                for position, value in instance.values.items():
                    valid, confident, predicted = case.prediction(instance, position)
                    require(not confident or predicted == value,
                            '%s: lookup of line %d confident with %x for %x' % (label, instance.line, predicted, value))
            valid, confident, predicted = case.prediction(again[0], 0)
            past = strides_past(predicted, sources[0].value(again[0].serial), sources[0].step)
            require(valid and not confident and past == len(before) - back + 1,
                    '%s: the first lookup after the flush predicts %s strides past its value' % (label, past))

        require(set(instance.wid for instance in passed[2:]) <= set(instance.wid for instance in taken),
                'rollback: the other block does not take every flushed ID')

        # lookups between the first unchecked training and the first checked one
        trainings = {}
        for text in case.trace.getvalue().splitlines():
            words = text.split()
            if words[1] == 'train':
                trainings.setdefault(int(words[3]), []).append(int(words[0]))
        first_line = lambda instance: min(line for line in trainings[instance.wid] if line > instance.line)
        between = [instance for instance in unchecked + checked
                   if first_line(unchecked[0]) < instance.line <= first_line(checked[0])]
        require(between and all(case.output(instance)[0] == 0xF and not case.output(instance)[1]
                                for instance in between),
                'rollback: the mixed block is confident before a checked training, or no lookup comes before it')

    return check


# RANDOM
def case_random():
    core = Core(seed=12)
    rng = random.Random(12)
    core.start()
    pool = []
    for number in range(20):
        region = rng.choice((0x0000_AB00_0000, 0x0000_AB00_4000, 0x7FFF_F000_0000))
        address = region + 0x20 * rng.randrange(64)
        positions = sorted(rng.sample(range(8), rng.choice((0, 1, 2, 2, 3, 3, 4, 5))))
        outputs = []
        for position in positions:
            kind = rng.random()
            if kind < 0.45:
                source = Stride(rng.getrandbits(rng.choice((12, 32, 48, 64))), rng.randrange(-300, 300))
            elif kind < 0.8:
                source = Constant(rng.getrandbits(rng.choice((8, 26, 40, 64))))
            elif kind < 0.9:
                source = stride_changes(rng.getrandbits(20), rng.randrange(1, 9), rng.randrange(1, 9),
                                        rng.randrange(5, 40))
            else:
                source = Noise(rng.getrandbits(16))
            outputs.append((position, source, rng.choice((ALU, LOAD, (0, 2), (20, 38)))))
        pool.append(Block(address, outputs, rng.choice((None, 0, 1)), 'random-%d' % number))

    current = 0
    while core.now < 3200:
        roll = rng.random()
        if roll < 0.06:
            core.step()
        elif roll < 0.075 and core.now > FIRST_ACCEPTED + 20:
            live = [i for i in core.instances if not i.discarded]
            recent = [i for i in core.owner.values() if i not in live and not i.discarded
                      and core.now - i.line < 60]
            choice = rng.random()
            if choice < 0.3 or not live:
                target = core.next_id
            elif choice < 0.8 or not recent:
                target = rng.choice(live)
            else:
                target = rng.choice(recent)
            core.flush(target, discarded_results=rng.random() < 0.3)
            if isinstance(target, Instance):
                current = pool.index(target.block)
        else:
            block = pool[current]
            if block.branch is not None and rng.random() < 0.2:
                block.branch ^= 1
            instance = core.step(block)
            if instance.values and rng.random() < 0.05:
                position = rng.choice(sorted(instance.values))
                core.schedule(instance, position, instance.values[position],
                              instance.line + PIPELINE + rng.randrange(1, 30))
            current = (current + 1) % len(pool) if rng.random() < 0.75 else rng.randrange(len(pool))
    core.drain()
    case = Case('random', core, 'Random legal traffic with flushes, seed 12.')
    case.figures = case.standard_figures()
    return case


CASES = {
    'workload': case_workload,
    'loops': case_loops,
    'reset_core': case_reset_core,
    'reset_ring': case_reset_ring,
    'flush': case_flush,
    'ring': case_ring,
    'slots': case_slots,
    'collide': case_collide,
    'classes': case_classes,
    'window': case_window,
    'memory': case_memory,
    'random': case_random,
}


def main():
    parser = argparse.ArgumentParser(description='Generate the test stimulus and expected streams.')
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('--request-queue', type=int, default=model.REQUEST_QUEUE,
                        help='request queue entries of each partition (0 drops as release 1.0 does)')
    parser.add_argument('names', nargs='*', help='cases to generate (default: all)')
    arguments = parser.parse_args()
    global REQUEST_QUEUE
    REQUEST_QUEUE = arguments.request_queue
    names = arguments.names or list(CASES)
    for name in names:
        started = time.time()
        case = CASES[name]()
        case.write(arguments.out)
        print('%-10s %5d lines  %5.1f s  %s' % (
            name, len(case.core.lines), time.time() - started,
            ' '.join('%s=%d' % item for item in case.figures.items())))


if __name__ == '__main__':
    main()
