#!/usr/bin/env python3
# Blackcap-RMS reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

# layers
INNER = 0
MIDDLE = 1
OUTER = 2
LAYER_NAMES = ("inner", "middle", "outer")

# block geometry
SLOTS = 8
MAX_HITS = 64
MAX_PAIRS = 128
ROW_SLOTS = 8
BINS = 32
TABLE_ENTRIES = 512
POSITION_MAX = 4095

# register addresses
REG_ID = 0x00
REG_PAIR_LO = 0x01
REG_PAIR_HI = 0x02
REG_EXT_OFFSET = 0x03
REG_BEND_SHIFT = 0x04
REG_SAG_WINDOW = 0x05
REG_CURV_THRESHOLD = 0x06
REG_EVENTS = 0x10
REG_HIT_OVERFLOWS = 0x11
REG_ROW_OVERFLOWS = 0x12
REG_PAIR_OVERFLOWS = 0x13
REG_MISMATCHES = 0x14
ID_VALUE = 0xBC520001

# read-write registers: width and reset value
RW_REGISTERS = {
    REG_PAIR_LO: (13, 0),
    REG_PAIR_HI: (13, 255),
    REG_EXT_OFFSET: (8, 0),
    REG_BEND_SHIFT: (3, 3),
    REG_SAG_WINDOW: (15, 1024),
    REG_CURV_THRESHOLD: (16, 2048),
}
COUNTER_REGISTERS = (REG_EVENTS, REG_HIT_OVERFLOWS, REG_ROW_OVERFLOWS,
                     REG_PAIR_OVERFLOWS, REG_MISMATCHES)

# status bits, record bits 39:34
STATUS_INNER_OVERFLOW = 0x01
STATUS_MIDDLE_OVERFLOW = 0x02
STATUS_OUTER_OVERFLOW = 0x04
STATUS_ROW_OVERFLOW = 0x08
STATUS_PAIR_OVERFLOW = 0x10
STATUS_MISMATCH = 0x20
HIT_OVERFLOW_BITS = (STATUS_INNER_OVERFLOW, STATUS_MIDDLE_OVERFLOW, STATUS_OUTER_OVERFLOW)

# hit word fields
WORD_LAST = 1 << 22
WORD_EMPTY = 1 << 23

# ring frame command byte
FRAME_DONE = 0x80
FRAME_WRITE = 0x40
FRAME_TABLE = 0x20

# command opcodes, bits 63:60 of a command word
CMD_HIT = 0x1
CMD_RING = 0x2
CMD_BARRIER = 0x3
CMD_RESET = 0x4
CMD_END = 0x5

# reset selections
RESET_TRIG = 1
RESET_RING = 2
RESET_BOTH = 3

# expected word kinds, bits 63:56 of an expected word
EXP_RECORD = 0x01
EXP_BARRIER = 0x02
EXP_RESET = 0x03
EXP_FRAME = 0x04
EXP_FRAME_UNCERTAIN = 0x05
EXP_END = 0x06
NO_LATENCY = 0xFFFF

FRAME_MASK = (1 << 56) - 1

# cycle estimate figures
RING_PERIOD_IN_TRIG_CYCLES = 50.0 / 8.7
FRAME_RING_CYCLES = 26
TRIG_RESET_MINIMUM = 20
RING_RESET_MINIMUM = 3
LOST_FRAME_TIMEOUT = 131


class ModelError(Exception):
    """A command stream whose outcome the specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def is_older(tag_a, tag_b):
    return 1 <= (tag_b - tag_a) % 64 <= 32


# engine arithmetic

def round_product(product):
    if product >= 0:
        rounded = (product + 16384) >> 15
    else:
        rounded = (product + 16383) >> 15
    return clamp(rounded, -32768, 32767)


def scale_curvature(corrected):
    return (corrected * 625) >> 10


@dataclass
class Triplet:
    sagitta: int
    residual: int
    in_window: bool
    corrected: int
    curvature: int
    flag: bool


def evaluate_triplet(pos_inner, pos_middle, pos_outer, factor, offset, sag_window,
                     curv_threshold):
    sagitta = pos_inner + pos_outer - 2 * pos_middle
    residual = sagitta - offset
    in_window = abs(residual) <= sag_window
    limited = clamp(residual, -32768, 32767)
    corrected = round_product(limited * factor)
    curvature = scale_curvature(corrected)
    flag = in_window and abs(curvature) >= curv_threshold
    return Triplet(sagitta, residual, in_window, corrected, curvature, flag)


# configuration as the datapath sees it

@dataclass
class Config:
    pair_lo: int = 0
    pair_hi: int = 255
    ext_offset: int = 0
    bend_shift: int = 3
    sag_window: int = 1024
    curv_threshold: int = 2048


# pairs, in the order middle index then inner index

def find_pairs(inner_positions, middle_positions, pair_lo, pair_hi):
    pairs = []
    total = 0
    for middle_index, pos_middle in enumerate(middle_positions):
        first = sum(1 for pos_inner in inner_positions if pos_inner < pos_middle - pair_hi)
        last = sum(1 for pos_inner in inner_positions if pos_inner <= pos_middle - pair_lo)
        for inner_index in range(first, last):
            total += 1
            if len(pairs) < MAX_PAIRS:
                pairs.append((inner_index, middle_index))
    return pairs, total


@dataclass
class Seed:
    pos_inner: int
    pos_middle: int
    bend_bin: int
    predicted: int
    outer_bin: int
    table_address: int
    factor: int = 0
    offset: int = 0


def seed_geometry(pos_inner, pos_middle, seg_middle, config):
    difference = pos_middle - pos_inner
    bend_bin = min((difference - config.pair_lo) >> config.bend_shift, BINS - 1)
    predicted = clamp(pos_middle + difference + config.ext_offset, 0, POSITION_MAX)
    outer_bin = predicted >> 7
    table_address = (bend_bin << 4) | seg_middle
    return Seed(pos_inner, pos_middle, bend_bin, predicted, outer_bin, table_address)


def build_seeds(inner_hits, middle_hits, config, table):
    inner_positions = [hit[0] for hit in inner_hits]
    middle_positions = [hit[0] for hit in middle_hits]
    pairs, total = find_pairs(inner_positions, middle_positions, config.pair_lo,
                              config.pair_hi)
    seeds = []
    for inner_index, middle_index in pairs:
        pos_middle, seg_middle = middle_hits[middle_index]
        seed = seed_geometry(inner_positions[inner_index], pos_middle, seg_middle, config)
        entry = table[seed.table_address]
        if entry is None:
            raise ModelError(f"seed reads table entry {seed.table_address}, never written")
        seed.factor = signed(entry, 16)
        seed.offset = signed(entry >> 16, 16)
        seeds.append(seed)
    return seeds, total


@dataclass
class Reduction:
    any_flag: bool = False
    count: int = 0
    best: int = 0
    triplets: int = 0
    in_window: int = 0


def reduce_seeds(seeds, rows, config):
    result = Reduction()
    best_magnitude = -1
    for seed in seeds:
        row = rows.get(seed.outer_bin, [])
        for pos_outer in row:
            triplet = evaluate_triplet(seed.pos_inner, seed.pos_middle, pos_outer,
                                       seed.factor, seed.offset, config.sag_window,
                                       config.curv_threshold)
            result.triplets += 1
            result.in_window += int(triplet.in_window)
            if not triplet.flag:
                continue
            result.any_flag = True
            result.count += 1
            if abs(triplet.curvature) > best_magnitude:
                best_magnitude = abs(triplet.curvature)
                result.best = triplet.curvature
    return result


# decision record

def make_record(tag, any_flag, count, best, status):
    return ((tag & 0x3F)
            | (int(any_flag) << 6)
            | ((count & 0x7FF) << 7)
            | ((best & 0xFFFF) << 18)
            | ((status & 0x3F) << 34))


def decode_record(record):
    return {
        "tag": record & 0x3F,
        "any_flag": (record >> 6) & 1,
        "count": (record >> 7) & 0x7FF,
        "best": signed(record >> 18, 16),
        "status": (record >> 34) & 0x3F,
    }


# per-layer event

@dataclass
class LayerEvent:
    tag: int
    words: int = 0
    hit_count: int = 0
    hits: list = field(default_factory=list)
    rows: dict = field(default_factory=dict)
    hit_overflow: bool = False
    row_overflow: bool = False
    closed: bool = False
    close_index: int = -1
    searched: bool = False

    @property
    def slot(self):
        return self.tag & (SLOTS - 1)


@dataclass
class EventResult:
    record: int
    latency_index: int
    started: bool
    pairs: int = 0
    total_pairs: int = 0
    triplets: int = 0
    in_window: int = 0
    flags: int = 0
    words: int = 0


class Block:
    """Trigger-domain state and the correction table."""

    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.reset_trigger()

    # trigger reset: everything but the table
    def reset_trigger(self):
        self.registers = {address: reset for address, (_, reset) in RW_REGISTERS.items()}
        self.counters = {address: 0 for address in COUNTER_REGISTERS}
        self.queues = [deque(), deque(), deque()]
        self.open_events = [None, None, None]
        self.discarding = [True, True, True]
        self.search_tag = None
        self.search_closed = [False, False]

    def config(self):
        return Config(
            pair_lo=signed(self.registers[REG_PAIR_LO], 13),
            pair_hi=signed(self.registers[REG_PAIR_HI], 13),
            ext_offset=signed(self.registers[REG_EXT_OFFSET], 8),
            bend_shift=self.registers[REG_BEND_SHIFT],
            sag_window=self.registers[REG_SAG_WINDOW],
            curv_threshold=self.registers[REG_CURV_THRESHOLD],
        )

    def events_in_block(self):
        return any(self.queues)

    # registers
    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        return 0

    def write_register(self, address, value):
        if address in RW_REGISTERS:
            width = RW_REGISTERS[address][0]
            self.registers[address] = value & ((1 << width) - 1)
        elif address in self.counters:
            self.counters[address] = 0

    def count_record(self, record):
        status = (record >> 34) & 0x3F
        self.counters[REG_EVENTS] = (self.counters[REG_EVENTS] + 1) & 0xFFFF
        packed = self.counters[REG_HIT_OVERFLOWS]
        for layer, bit in enumerate(HIT_OVERFLOW_BITS):
            if status & bit:
                shift = 8 * layer
                value = (packed >> shift) & 0xFF
                if value < 0xFF:
                    packed += 1 << shift
        self.counters[REG_HIT_OVERFLOWS] = packed
        for address, bit in ((REG_ROW_OVERFLOWS, STATUS_ROW_OVERFLOW),
                             (REG_PAIR_OVERFLOWS, STATUS_PAIR_OVERFLOW),
                             (REG_MISMATCHES, STATUS_MISMATCH)):
            if status & bit:
                self.counters[address] = min(self.counters[address] + 1, 0xFFFF)

    # ring operation, returns the frame as forwarded
    def ring_operation(self, frame):
        command = (frame >> 48) & 0xFF
        if command & FRAME_DONE:
            return frame
        address = (frame >> 32) & 0xFFFF
        data = frame & 0xFFFFFFFF
        if command & FRAME_TABLE:
            entry = address & (TABLE_ENTRIES - 1)
            if command & FRAME_WRITE:
                self.table[entry] = data
            else:
                if self.table[entry] is None:
                    raise ModelError(f"ring read of table entry {entry}, never written")
                data = self.table[entry]
        else:
            if command & FRAME_WRITE:
                self.write_register(address, data)
            else:
                data = self.read_register(address)
        return ((frame | (FRAME_DONE << 48)) & ~0xFFFFFFFF) | data

    # ingest
    def _tables_in_use(self):
        tags = set()
        for layer in (INNER, MIDDLE):
            for event in self.queues[layer]:
                if event.searched:
                    tags.add(event.tag)
        return len(tags)

    def can_accept(self, layer, word):
        """Return False while the word would wait at the port."""
        if self.discarding[layer] or self.open_events[layer] is not None:
            return True
        tag = (word >> 16) & 0x3F
        if any(event.slot == tag & (SLOTS - 1) for event in self.queues[layer]):
            return False
        if layer == OUTER:
            return True
        if self.search_tag is None or tag == self.search_tag:
            return self.search_tag is not None or self._tables_in_use() < 2
        if is_older(tag, self.search_tag):
            return True
        other = MIDDLE - layer
        return self.search_closed[other] and self._tables_in_use() < 2

    def _open_event(self, layer, tag):
        event = LayerEvent(tag)
        self.open_events[layer] = event
        self.queues[layer].append(event)
        if layer == OUTER:
            return event
        if self.search_tag is not None and tag != self.search_tag:
            if is_older(tag, self.search_tag):
                return event
            self.search_tag = None
        if self.search_tag is None:
            self.search_tag = tag
            self.search_closed = [False, False]
        event.searched = True
        return event

    def _add_hit(self, layer, event, word):
        position = word & 0xFFF
        segment = (word >> 12) & 0xF
        if event.hit_count >= MAX_HITS:
            event.hit_overflow = True
            return
        event.hit_count += 1
        if layer != OUTER:
            event.hits.append((position, segment))
            return
        row = event.rows.setdefault(position >> 7, [])
        if len(row) < ROW_SLOTS:
            row.append(position)
        else:
            event.row_overflow = True

    def accept(self, layer, word, index):
        """Take one hit word; return the records it causes."""
        closing = bool(word & (WORD_LAST | WORD_EMPTY))
        if self.discarding[layer]:
            if closing:
                self.discarding[layer] = False
            return []
        event = self.open_events[layer]
        if event is None:
            event = self._open_event(layer, (word >> 16) & 0x3F)
        event.words += 1
        if not word & WORD_EMPTY:
            self._add_hit(layer, event, word)
        if not closing:
            return []
        event.closed = True
        event.close_index = index
        self.open_events[layer] = None
        if event.searched and layer != OUTER and event.tag == self.search_tag:
            self.search_closed[layer] = True
            if all(self.search_closed):
                self.search_tag = None
        return self._complete()

    # event control
    def _complete(self):
        results = []
        while all(queue and queue[0].closed for queue in self.queues):
            heads = [queue[0] for queue in self.queues]
            tags = [head.tag for head in heads]
            if tags[0] == tags[1] == tags[2]:
                for queue in self.queues:
                    queue.popleft()
                results.append(self._start(heads))
            else:
                results.append(self._retire(heads, tags))
        for result in results:
            self.count_record(result.record)
        return results

    def _start(self, heads):
        inner, middle, outer = heads
        config = self.config()
        seeds, total = build_seeds(inner.hits, middle.hits, config, self.table)
        reduction = reduce_seeds(seeds, outer.rows, config)
        status = 0
        for layer, head in enumerate(heads):
            if head.hit_overflow:
                status |= HIT_OVERFLOW_BITS[layer]
        if outer.row_overflow:
            status |= STATUS_ROW_OVERFLOW
        if total > MAX_PAIRS:
            status |= STATUS_PAIR_OVERFLOW
        record = make_record(inner.tag, reduction.any_flag, reduction.count, reduction.best,
                             status)
        within_limits = not status & (STATUS_PAIR_OVERFLOW | STATUS_INNER_OVERFLOW
                                      | STATUS_MIDDLE_OVERFLOW | STATUS_OUTER_OVERFLOW)
        latency_index = max(head.close_index for head in heads) if within_limits else NO_LATENCY
        return EventResult(record, latency_index, True, len(seeds), total, reduction.triplets,
                           reduction.in_window, reduction.count,
                           max(head.words for head in heads))

    def _retire(self, heads, tags):
        oldest = None
        for candidate in tags:
            if all(candidate == other or is_older(candidate, other) for other in tags):
                oldest = candidate
                break
        if oldest is None:
            oldest = tags[0]
        if tags[INNER] == tags[MIDDLE] == oldest:
            _, total = build_seeds(heads[INNER].hits, heads[MIDDLE].hits, self.config(),
                                   [0] * TABLE_ENTRIES)
            if total > MAX_PAIRS:
                raise ModelError(f"tag {oldest} is retired with {total} pairs; the pair "
                                 "overflow bit of its record is not specified")
        status = STATUS_MISMATCH
        words = 0
        for layer, head in enumerate(heads):
            if head.tag != oldest:
                continue
            self.queues[layer].popleft()
            words = max(words, head.words)
            if head.hit_overflow:
                status |= HIT_OVERFLOW_BITS[layer]
            if layer == OUTER and head.row_overflow:
                status |= STATUS_ROW_OVERFLOW
        record = make_record(oldest, False, 0, 0, status)
        return EventResult(record, NO_LATENCY, False, words=words)


# command stream

@dataclass
class Summary:
    events: int = 0
    retired: int = 0
    pairs: int = 0
    triplets: int = 0
    in_window: int = 0
    flags: int = 0
    flagged_events: int = 0
    frames: int = 0
    resets: int = 0
    cycles: float = 0.0


@dataclass
class FrameNote:
    position: int
    frame: int
    returned: int
    writes: bool
    changes_state: bool
    passed: bool


class CaseRunner:
    """Turn a command stream into the expected stream, without timing."""

    def __init__(self):
        self.block = Block()
        self.expected = []
        self.results = []
        self.pending = [deque(), deque(), deque()]
        self.hits_since_barrier = 0
        self.frames_since_barrier = []
        self.ordered_frame = None
        self.after_reset = False
        self.ring_was_reset = False
        self.summary = Summary()
        self.last_event_pairs = 0

    def run(self, words):
        for index, word in enumerate(words):
            opcode = (word >> 60) & 0xF
            flags = (word >> 56) & 0xF
            if opcode == CMD_HIT:
                self._hit(index, flags, word)
            elif opcode == CMD_RING:
                self._ring(index, flags, word & FRAME_MASK)
            elif opcode == CMD_BARRIER:
                self._barrier(index, word & 0xFFFFFFFF)
            elif opcode == CMD_RESET:
                self._reset(index, flags, word)
            elif opcode == CMD_END:
                self._end(index)
                break
            else:
                raise ModelError(f"word {index}: unknown opcode {opcode:#x}")
        else:
            raise ModelError("command stream has no end word")
        return self.expected

    # hit words
    def _hit(self, index, flags, word):
        layer = flags & 3
        if layer > OUTER:
            raise ModelError(f"word {index}: layer 3 does not exist")
        if self.ordered_frame is not None:
            raise ModelError(f"word {index}: hit word races ring frame at word "
                             f"{self.ordered_frame}; put a barrier between them")
        self.pending[layer].append((index, word & 0xFFFFFF))
        self.hits_since_barrier += 1
        self._drain()

    def _drain(self):
        progress = True
        while progress:
            progress = False
            for layer in (INNER, MIDDLE, OUTER):
                while self.pending[layer]:
                    index, word = self.pending[layer][0]
                    if not self.block.can_accept(layer, word):
                        break
                    self.pending[layer].popleft()
                    for result in self.block.accept(layer, word, index):
                        self._emit(result)
                    progress = True

    def _emit(self, result):
        self.results.append(result)
        self.expected.append((EXP_RECORD << 56) | (result.latency_index << 40) | result.record)
        summary = self.summary
        if result.started:
            summary.events += 1
            summary.pairs += result.pairs
            summary.triplets += result.triplets
            summary.in_window += result.in_window
            summary.flags += result.flags
            summary.flagged_events += int(result.flags > 0)
            summary.cycles += max(result.words + 2, result.pairs + 9)
            self.last_event_pairs = min(result.pairs, result.words)
        else:
            summary.retired += 1
            summary.cycles += result.words + 2

    # ring frames
    def _ring(self, index, flags, frame):
        self.summary.frames += 1
        self.summary.cycles += FRAME_RING_CYCLES * RING_PERIOD_IN_TRIG_CYCLES
        if flags & 1:
            self._append_frame(frame, frame, False, False, passed=True)
            return
        command = (frame >> 48) & 0xFF
        address = (frame >> 32) & 0xFFFF
        writes = bool(command & FRAME_WRITE) and not command & FRAME_DONE
        table = bool(command & FRAME_TABLE)
        before = self._state_of(table, address)
        returned = self.block.ring_operation(frame)
        changes_state = writes and self._state_of(table, address) != before
        reads_counter = (not table and address in COUNTER_REGISTERS
                         and not command & FRAME_DONE)
        if self.after_reset and changes_state:
            raise ModelError(f"word {index}: a write that changes state right after a reset")
        pair_setting = (not table and address in (REG_PAIR_LO, REG_PAIR_HI, REG_EXT_OFFSET,
                                                  REG_BEND_SHIFT))
        if changes_state or reads_counter:
            if self.hits_since_barrier:
                raise ModelError(f"word {index}: ring frame races hit words; put a barrier "
                                 "before it")
            if changes_state and pair_setting and self.block.events_in_block():
                raise ModelError(f"word {index}: pair setting changed with an event in the "
                                 "block")
            self.ordered_frame = index
        self._append_frame(frame, returned, writes, changes_state)

    def _state_of(self, table, address):
        if table:
            return self.block.table[address & (TABLE_ENTRIES - 1)]
        return self.block.read_register(address)

    def _append_frame(self, frame, returned, writes, changes_state, passed=False):
        kind = EXP_FRAME_UNCERTAIN if self.after_reset else EXP_FRAME
        if self.after_reset and self.ring_was_reset:
            self.summary.cycles += LOST_FRAME_TIMEOUT * RING_PERIOD_IN_TRIG_CYCLES
        note = FrameNote(len(self.expected), frame, returned, writes, changes_state, passed)
        self.frames_since_barrier.append(note)
        self.expected.append((kind << 56) | returned)

    # barriers
    def _barrier(self, index, idle):
        self._drain()
        blocked = [LAYER_NAMES[layer] for layer in range(3) if self.pending[layer]]
        if blocked:
            raise ModelError(f"word {index}: barrier with words that cannot transfer on "
                             f"{', '.join(blocked)}")
        self.expected.append(EXP_BARRIER << 56)
        self.summary.cycles += idle + 30 + self.last_event_pairs
        self.last_event_pairs = 0
        self.hits_since_barrier = 0
        self.frames_since_barrier = []
        self.ordered_frame = None
        self.after_reset = False

    # resets
    def _reset(self, index, flags, word):
        which = flags & 3
        ring_relative = bool(flags & 4)
        length = (word >> 16) & 0xFFFF
        delay = word & 0xFFFF
        if which == 0:
            raise ModelError(f"word {index}: reset selects no reset")
        self._drain()
        trigger = which in (RESET_TRIG, RESET_BOTH)
        if not trigger and self.hits_since_barrier:
            raise ModelError(f"word {index}: ring reset with hit words in flight")
        self.ring_was_reset = which in (RESET_RING, RESET_BOTH)
        for note in self.frames_since_barrier:
            self._check_frame_across_reset(index, note, trigger)
            self.expected[note.position] = (EXP_FRAME_UNCERTAIN << 56) | note.returned
        self.expected.append(EXP_RESET << 56)
        if trigger:
            table = self.block.table
            self.block = Block()
            self.block.table = table
            self.pending = [deque(), deque(), deque()]
            self.hits_since_barrier = 0
            self.ordered_frame = None
        self.frames_since_barrier = []
        self.after_reset = True
        self.summary.resets += 1
        if ring_relative:
            self.summary.cycles += delay * RING_PERIOD_IN_TRIG_CYCLES
        else:
            self.summary.cycles += delay
        if which == RESET_TRIG:
            self.summary.cycles += length or TRIG_RESET_MINIMUM
        else:
            self.summary.cycles += (length or RING_RESET_MINIMUM) * RING_PERIOD_IN_TRIG_CYCLES
        self.summary.cycles += 10

    def _check_frame_across_reset(self, index, note, trigger):
        if note.changes_state:
            raise ModelError(f"word {index}: reset may cut a write that changes state")
        if not trigger or note.passed:
            return

        # repeat the operation on the state after the reset
        command = (note.frame >> 48) & 0xFF
        table = bool(command & FRAME_TABLE)
        address = (note.frame >> 32) & 0xFFFF
        fresh = Block()
        fresh.table = list(self.block.table)
        before = fresh.table[address & (TABLE_ENTRIES - 1)] if table else \
            fresh.read_register(address)
        again = fresh.ring_operation(note.frame)
        after = fresh.table[address & (TABLE_ENTRIES - 1)] if table else \
            fresh.read_register(address)
        if again != note.returned or before != after:
            raise ModelError(f"word {index}: a frame in flight gives another result after "
                             "the reset")

    def _end(self, index):
        self._drain()
        blocked = [LAYER_NAMES[layer] for layer in range(3) if self.pending[layer]]
        if blocked:
            raise ModelError(f"word {index}: end with words that cannot transfer on "
                             f"{', '.join(blocked)}")
        self.expected.append(EXP_END << 56)


# case files

def read_words(path):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words.append(int(text, 16))
    return words


def write_words(path, words, comments=None):
    comments = comments or {}
    with open(path, "w") as stream:
        for index, word in enumerate(words):
            for text in comments.get(index, []):
                stream.write(f"// {text}\n")
            stream.write(f"{word:016x}\n")


def run_words(words):
    runner = CaseRunner()
    expected = runner.run(words)
    return expected, runner


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compute the expected stream of a case.")
    parser.add_argument("command_file", help="NAME.cmd")
    parser.add_argument("-o", "--output", help="NAME.exp (default: beside the command file)")
    arguments = parser.parse_args(argv)
    output = arguments.output
    if output is None:
        base = arguments.command_file
        if base.endswith(".cmd"):
            base = base[:-4]
        output = base + ".exp"
    words = read_words(arguments.command_file)
    try:
        expected, runner = run_words(words)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    write_words(output, expected)
    summary = runner.summary
    print(f"{arguments.command_file}: {len(words)} commands, {summary.events} events, "
          f"{summary.retired} retired, {summary.pairs} pairs, {summary.flags} flags; "
          f"wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
