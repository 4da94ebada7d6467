#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvp_model as model  # noqa: E402


def require_equal(found, expected, what):
    if found != expected:
        raise AssertionError('%s: expected %r, found %r' % (what, expected, found))


# PORT-LEVEL STEPS
def reset_and_sync():
    predictor = model.Predictor()
    for _ in range(4):
        predictor.step(model.StimLine())
    predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1))
    predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1))
    predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1, flush_valid=1, flush_wid=0))
    return predictor


def idle_until(predictor, line):
    while predictor.line + 1 < line:
        predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1))


def lookup_line(address):
    return model.StimLine(core_rst_n=1, ring_rst_n=1, fetch_valid=1, fetch_addr=address)


def results_line(lanes):
    line = model.StimLine(core_rst_n=1, ring_rst_n=1)
    for lane, (wid, position, value) in enumerate(lanes):
        line.exe_valid |= 1 << lane
        line.exe_wid |= wid << (6 * lane)
        line.exe_slot |= position << (3 * lane)
        line.exe_result |= value << (64 * lane)
    return line


# CHECKS
def test_lfsr_sequence():
    values = [model.LFSR_SEED]
    for _ in range(4):
        values.append(model.lfsr_next(values[-1]))
    require_equal(values, [0xACE1, 0x59C3, 0xB387, 0x670F, 0xCE1E], 'LFSR sequence')

    # Lines 1 to 4 in reset, 5 and 6 not accepted, 7 is the first cycle.
    predictor = reset_and_sync()
    require_equal(predictor.lfsr, 0x59C3, 'LFSR in the cycle after the first accepted line')


def test_hashes():
    address = 0x1_0002_0003 << 5
    require_equal(model.signature_of(address), 0x0000, 'signature')
    require_equal(model.base_index_of(address), 0x083, 'base index')
    require_equal(model.table_index_and_tag(address, 0, 64), (0x103, 0x900), 'index and tag, no history')
    require_equal(model.table_index_and_tag(address, 0x101, 12), (0x002, 0x801), 'index and tag, 12 bits')
    require_equal(model.table_index_and_tag(address, 0x101, 4), (0x102, 0x901), 'index and tag, 4 bits')


def test_entry_layout():
    tag_map = 0xABC | (1 << 16) | (5 << 17) | (1 << 29)
    strides = ((0x1F << 11) | (0x80 << 3) | 6) << 32
    entry = model.TableEntry.unpack(tag_map, 0x1234_5678 << 64, strides)
    slot1 = entry.slots[1]
    slot2 = entry.slots[2]
    require_equal((entry.tag, slot1.valid, slot1.offset, slot1.mode), (0xABC, 1, 5, 1), 'slot 1 map')
    require_equal((slot2.pointer, slot2.stride, slot2.confidence, slot2.last),
                  (0x1F, 0x80, 6, 0x1234_5678), 'slot 2 fields')
    require_equal(slot2.effective_stride(), -128, 'mode 0 stride')
    slot2.mode = 1
    require_equal(slot2.effective_stride(), -128, 'mode 1 stride')
    require_equal(entry.pack(), (tag_map | (1 << 30), 0x1234_5678 << 64, strides), 'packed entry')


def test_miss_lowers_confidence_below_threshold():
    expected = {7: 3, 4: 3, 3: 2, 2: 1, 1: 0, 0: 0}
    for confidence, lowered in expected.items():
        require_equal(model.miss_confidence(confidence, 4), lowered, 'miss(%d), threshold 4' % confidence)
    require_equal(model.miss_confidence(5, 0), 0, 'miss(5), threshold 0')

    slot = model.TableSlot()
    slot.valid, slot.offset, slot.confidence, slot.last = 1, 2, 5, 100
    request = model.TableRequest(0, False)
    request.mapped[0], request.offset[0], request.update[0], request.value[0] = 1, 2, 1, 103
    request.mode[0] = 1
    model.update_slot(slot, request, 0, 4)
    require_equal((slot.confidence, slot.stride, slot.last), (3, 3, 103), 'slot after a miss')


def test_flush_ranges():
    # Entries 10 to 14 wait, so P is 10 and the occupancy 5.
    partial = model.Flush(model.FLUSH_PARTIAL, 12, start=10, occupancy=5, distance=2)
    require_equal([wid for wid in range(8, 17) if partial.discards(wid)], [12, 13, 14], 'flush to 12')
    require_equal(partial.kills_selection(), False, 'selection with a flush to 12')
    nothing = model.Flush(model.FLUSH_PARTIAL, 15, start=10, occupancy=5, distance=5)
    require_equal([wid for wid in range(64) if nothing.discards(wid)], [], 'flush to the next ID')

    predictor = reset_and_sync()
    idle_until(predictor, 300)
    for number in range(5):
        predictor.step(lookup_line(0x1000 + 0x20 * number))
    predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1, flush_valid=1, flush_wid=63))
    require_equal((predictor.train_pointer, predictor.alloc_pointer, predictor.occupancy), (63, 63, 0),
                  'pointers after a flush older than every waiting entry')


def test_in_flight_count_with_training_in_transit():
    # Block at line 300 with four results at 309: selected at 311, training during 312, and its
    # allocation enters the table 0 buffer at the end of 315.
    found = {}
    for second in (312, 313):
        predictor = reset_and_sync()
        idle_until(predictor, 300)
        predictor.step(lookup_line(0x4000))
        idle_until(predictor, 309)
        predictor.step(results_line([(0, position, 0x10 + position) for position in range(4)]))
        idle_until(predictor, second)
        predictor.step(lookup_line(0x4000))
        count = predictor.stages[2].count
        for _ in range(5):
            predictor.step(model.StimLine(core_rst_n=1, ring_rst_n=1))
        found[second] = (count, predictor.stages[7].provider)
    require_equal(found[312], (2, model.PROVIDER_BASE), 'lookup counting the instance in training')
    require_equal(found[313], (1, 0), 'lookup seeing the instance in the buffer')


def test_validation_buffer_drop():
    predictor = reset_and_sync()
    idle_until(predictor, 300)
    for number in range(5):
        predictor.step(lookup_line(0x8000 + 0x20 * number))
    idle_until(predictor, 315)
    predictor.step(results_line([(wid, 3, 0x77) for wid in range(5)]))
    require_equal(predictor.figures['vbuf_drops'], 1, 'drops of five results on one slot memory')
    require_equal([entry.untrained[0] for entry in predictor.entries[:5]], [0, 0, 0, 0, 1],
                  'untrained slots')
    require_equal([entry.offset[0] for entry in predictor.entries[:5]], [3] * 5, 'claimed offsets')


def test_reset_acceptance():
    predictor = model.Predictor()
    lines = [model.StimLine()] * 4 + [lookup_line(0x100)] * 4
    accepted = []
    for line in lines:
        before = predictor.figures['lookups']
        predictor.step(line)
        accepted.append(predictor.figures['lookups'] - before)
    require_equal(accepted, [0, 0, 0, 0, 0, 0, 1, 1], 'lookups accepted around the reset')


def test_dropped_request_leaves_its_bank_to_a_write_back():
    # Without a request queue (release 1.0), four buffered rows and an update for row 3 (bank 1),
    # which is neither buffered nor read by a lookup: the request is dropped without a training
    # read, and row 1 of bank 1 writes back.
    partition = model.Partition(0, queue_entries=0)
    for number, index in enumerate((2, 1, 4, 6)):
        partition.buffer[number] = (index, model.TableEntry(0x40 + index))
    partition.record[7] = (3, 0x43)
    partition.request = model.TableRequest(7, False)
    partition.cycle(None, None, None, True, 4, False, None)
    require_equal(partition.drops_full, 1, 'requests dropped for want of a row')
    require_equal([item and item[0] for item in partition.buffer], [None, None, 4, 6],
                  'buffered rows after the write-backs')
    require_equal(partition.read_row(1).tag, 0x41, 'tag written back to bank 1')


def test_blocked_block_counts_down():
    # A blocked block shows no confident position, but its window entry keeps the confident bit
    # of each delivered slot, so a correct training counts its failure-list entry down.
    predictor = reset_and_sync()
    address = 0x2000
    signature = model.signature_of(address)
    predictor.failure.mispredicted(signature)
    lookup = model.Lookup(300, 5, address, 1, predictor.failure.find(signature) is not None, False)
    lookup.provider = 0
    lookup.selected = [(1, 2, 0x1234, 1, 0, 5, False), (1, 3, 0x99, 1, 0, 2, False),
                       (0, 0, 0, 0, 0, 0, False), (0, 0, 0, 0, 0, 0, False)]
    predictor.expand(lookup, predictor.config)
    outputs, update = predictor.align(lookup, predictor.config)
    require_equal((outputs[0], outputs[1]), (0b1100, 0), 'valid and confident positions when blocked')

    entry = predictor.entries[5]
    entry.state = model.WAITING
    entry.signature = signature
    predictor.commit_window(None, None, {}, [], [], update, None, 0)
    require_equal(entry.confident, [1, 0, 0, 0], 'window confident bits when blocked')

    entry.validated = [1, 1, 0, 0]
    values = [predictor.delivered_memory[slot][5] for slot in range(model.SLOTS)]
    require_equal(values, [0x1234, 0x99, 0, 0], 'delivered values in the window')
    snapshot = entry.snapshot(5, [0x1234, 0x98, 0, 0], values)
    effects = predictor.train(snapshot, predictor.config)
    require_equal(effects['failure'], 'confirmed', 'failure-list action')
    predictor.commit_training(effects)
    number = predictor.failure.find(signature)
    require_equal(predictor.failure.count[number], 2, 'failure-list count after the training')


def main():
    checks = [(name, item) for name, item in sorted(globals().items())
              if name.startswith('test_') and callable(item)]
    failed = 0
    for name, check in checks:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print('FAIL %s: %s' % (name, error))
        else:
            print('pass %s' % name)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
