#!/usr/bin/env python3
# Blackcap-RMS bench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import blackcap_model as model  # noqa: E402
from blackcap_model import INNER, MIDDLE, OUTER  # noqa: E402

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                              "tests", "cases")
RUN_CYCLE_LIMIT = 60000
TABLE_LOAD_CYCLE_LIMIT = 200000

# idle cycles after the first closing words, so that the ring side has seen the reset end
SYNC_IDLE = 40


# word encoding

def hit_word(position, segment, tag, last=False, empty=False):
    return ((position & 0xFFF) | ((segment & 0xF) << 12) | ((tag & 0x3F) << 16)
            | (int(last) << 22) | (int(empty) << 23))


def ring_frame(write, table, address, data, done=False):
    command = (0x80 if done else 0) | (0x40 if write else 0) | (0x20 if table else 0)
    return (command << 48) | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def table_entry(factor, offset):
    return ((offset & 0xFFFF) << 16) | (factor & 0xFFFF)


def q15(value):
    return max(-32768, min(32767, round(value * 32768)))


class CaseBuilder:
    """Command stream of one bench run."""

    def __init__(self, name):
        self.name = name
        self.words = []
        self.comments = {}

    def note(self, text):
        self.comments.setdefault(len(self.words), []).append(text)

    # hit traffic
    def hit(self, layer, word):
        self.words.append((model.CMD_HIT << 60) | (layer << 56) | word)

    def layer_event(self, layer, tag, hits, closing="last"):
        if not hits:
            self.hit(layer, hit_word(0, 0, tag, last=closing == "empty_last", empty=True))
            return
        for index, (position, segment) in enumerate(hits):
            final = index == len(hits) - 1
            self.hit(layer, hit_word(position, segment, tag, last=final and closing == "last"))
        if closing != "last":
            self.hit(layer, hit_word(0, 0, tag, last=closing == "empty_last", empty=True))

    def event(self, tag, inner, middle, outer, closing=("last", "last", "last"),
              order=(INNER, MIDDLE, OUTER)):
        hits = (inner, middle, outer)
        for layer in order:
            if hits[layer] is not None:
                self.layer_event(layer, tag, hits[layer], closing[layer])

    def sync(self, tag=63, barrier=True):
        self.note("closing word on each layer, discarded after the reset")
        for layer in (INNER, MIDDLE, OUTER):
            self.hit(layer, hit_word(0, 0, tag, empty=True))
        if barrier:
            self.barrier(SYNC_IDLE)

    # ring traffic
    def ring(self, frame, back_to_back=False):
        self.words.append((model.CMD_RING << 60) | (int(back_to_back) << 56) | frame)

    def write_register(self, address, value):
        self.ring(ring_frame(True, False, address, value))

    def read_register(self, address):
        self.ring(ring_frame(False, False, address, 0))

    def write_table(self, address, value):
        self.ring(ring_frame(True, True, address, value))

    def read_table(self, address):
        self.ring(ring_frame(False, True, address, 0))

    def configure(self, registers):
        for address, value in registers.items():
            self.write_register(address, value & 0xFFFFFFFF)

    # control
    def barrier(self, idle=0, scan_mode=None):
        scan_flags = 0 if scan_mode is None else 1 | (int(scan_mode) << 1)
        self.words.append((model.CMD_BARRIER << 60) | (scan_flags << 56) | idle)

    def reset(self, which, length=0, delay=0, ring_relative=False, scan_pulse=False):
        self.words.append((model.CMD_RESET << 60) | (int(scan_pulse) << 59)
                          | (int(ring_relative) << 58) | (which << 56) | (length << 16) | delay)

    def end(self):
        self.words.append(model.CMD_END << 60)


# event shapes

def sorted_hits(positions, segment_of):
    return [(position, segment_of(position)) for position in sorted(positions)]


def segment_by_quarter(position):
    return position >> 10


def track_event(rng, hits_per_layer, tracks, soft_fraction, spread):
    """Tracks from the target plus noise, positions in half-strips."""
    inner = []
    middle = []
    outer = []
    for _ in range(tracks):
        difference = rng.randint(12, spread)
        if rng.random() < soft_fraction:
            sagitta = rng.choice((-1, 1)) * rng.randint(40, 90)
        else:
            sagitta = int(rng.gauss(0, 8))
        start = rng.randint(0, 4095 - 2 * difference - 100)
        inner.append(start)
        middle.append(start + difference)
        outer.append(max(0, min(4095, start + 2 * difference + sagitta)))
    for layer_hits in (inner, middle, outer):
        while len(layer_hits) < hits_per_layer:
            layer_hits.append(rng.randint(0, 4095))
    return (sorted_hits(inner, segment_by_quarter), sorted_hits(middle, segment_by_quarter),
            sorted_hits(outer, segment_by_quarter))


def count_pairs(inner, middle, pair_lo, pair_hi):
    _, total = model.find_pairs([hit[0] for hit in inner], [hit[0] for hit in middle],
                                pair_lo, pair_hi)
    return total


def max_row(outer):
    counts = {}
    for position, _ in outer:
        counts[position >> 7] = counts.get(position >> 7, 0) + 1
    return max(counts.values()) if counts else 0


def limit_event(rng, pair_lo, pair_hi, lowest, highest, spread=80, exact=None):
    """A 64-hit event whose pair count lies in a range (or is exact)."""
    for _ in range(5000):
        inner, middle, outer = track_event(rng, 64, 40, 0.15, spread)
        pairs = count_pairs(inner, middle, pair_lo, pair_hi)
        if max_row(outer) > 8:
            continue
        if exact is not None and pairs == exact:
            return inner, middle, outer
        if exact is None and lowest <= pairs <= highest:
            return inner, middle, outer
    raise RuntimeError("no event with the wanted pair count")


def partner_event(partnered_first, outer_offset=(100, 107)):
    """DR-3: 56 inner and 48 middle hits without partner, 8 x 16 partnered hits."""
    if not partnered_first:
        inner = [8 * index for index in range(56)] + [3060 + index for index in range(8)]
        middle = [700 + 40 * index for index in range(48)] + [3070 + index for index in range(16)]
        partner_low = 3060
    else:
        inner = [100 + index for index in range(8)] + [3300 + 10 * index for index in range(56)]
        middle = [110 + index for index in range(16)] + [400 + 50 * index for index in range(48)]
        partner_low = 100
    low, high = outer_offset
    outer = [partner_low + low + index for index in range(8)]
    filler = [position for position in range(40, 4096, 72)
              if (position >> 7) != ((partner_low + low) >> 7)]
    outer += filler[:56]
    return (sorted_hits(inner, segment_by_quarter), sorted_hits(middle, segment_by_quarter),
            sorted_hits(outer, segment_by_quarter))


# register and table sets

WORKLOAD_REGISTERS = {
    model.REG_PAIR_LO: 0,
    model.REG_PAIR_HI: 96,
    model.REG_EXT_OFFSET: 0,
    model.REG_BEND_SHIFT: 5,
    model.REG_SAG_WINDOW: 80,
    model.REG_CURV_THRESHOLD: 30,
}


def workload_table():
    """Sixteen entries: bend bins 0-3 by the four segments."""
    entries = {}
    factors = (0.90, 0.80, 0.97, -0.85)
    offsets = (-4, 0, 3, 6)
    for bend_bin in range(4):
        for segment in range(4):
            factor = q15(factors[segment] - 0.03 * bend_bin)
            offset = offsets[(bend_bin + segment) % 4]
            entries[(bend_bin << 4) | segment] = table_entry(factor, offset)
    return entries


SMALL_REGISTERS = {
    model.REG_PAIR_LO: 0,
    model.REG_PAIR_HI: 127,
    model.REG_EXT_OFFSET: 0,
    model.REG_BEND_SHIFT: 4,
    model.REG_SAG_WINDOW: 200,
    model.REG_CURV_THRESHOLD: 20,
}
SMALL_SEGMENT = 5


def small_table():
    """Eight entries for middle segment 5, bend bins 0-7."""
    entries = {}
    for bend_bin in range(8):
        factor = q15(-0.70) if bend_bin == 6 else q15(0.75 + 0.02 * bend_bin)
        entries[(bend_bin << 4) | SMALL_SEGMENT] = table_entry(factor, bend_bin - 3)
    return entries


def load(builder, registers, table):
    builder.configure(registers)
    for address, value in sorted(table.items()):
        builder.write_table(address, value)
    builder.barrier()


def fixed_segment(segment):
    return lambda position: segment


# cases

def case_workload():
    rng = random.Random(1001)
    builder = CaseBuilder("workload")
    builder.sync()
    load(builder, WORKLOAD_REGISTERS, workload_table())
    pair_lo = WORKLOAD_REGISTERS[model.REG_PAIR_LO]
    pair_hi = WORKLOAD_REGISTERS[model.REG_PAIR_HI]
    for index in range(20):
        tag = index
        exact = 128 if index % 5 == 2 else None
        inner, middle, outer = limit_event(rng, pair_lo, pair_hi, 96, 128, exact=exact)
        builder.event(tag, inner, middle, outer,
                      closing=rng.choice((("last", "last", "last"),
                                          ("empty", "last", "empty_last"),
                                          ("last", "empty", "last"))))
        builder.barrier(rng.randint(0, 24))
    builder.end()
    return builder


def case_saturated():
    rng = random.Random(1002)
    builder = CaseBuilder("saturated")
    builder.sync()
    load(builder, WORKLOAD_REGISTERS, workload_table())
    pair_lo = WORKLOAD_REGISTERS[model.REG_PAIR_LO]
    pair_hi = WORKLOAD_REGISTERS[model.REG_PAIR_HI]
    tag = 0
    builder.note("eight events at the limits back to back, then the partner-less worst case")
    for index in range(22):
        if index in (8, 9, 16):
            inner, middle, outer = partner_event(partnered_first=False)
        elif index in (10, 11, 17):
            inner, middle, outer = partner_event(partnered_first=True)
        else:
            inner, middle, outer = limit_event(rng, pair_lo, pair_hi, 120, 128,
                                               exact=128 if index % 2 else None)
        builder.event(tag, inner, middle, outer, order=rng.sample((INNER, MIDDLE, OUTER), 3))
        tag = (tag + 1) % 64
    builder.barrier()
    builder.end()
    return builder


class Tags:
    """Successive event tags, modulo 64."""

    def __init__(self, first=0):
        self.value = first

    def next(self):
        tag = self.value
        self.value = (self.value + 1) % 64
        return tag



def small_event(rng, inner_count, middle_count, outer_count, middle_segment=SMALL_SEGMENT,
                pair_hi=127):
    """Tracks and noise with the middle segment fixed, at most 64 hits a layer."""
    inner = []
    middle = []
    outer = []
    tracks = min(inner_count, middle_count)
    for _ in range(tracks):
        difference = rng.randint(0, pair_hi)
        start = rng.randint(0, 4095 - 2 * difference - 100)
        sagitta = rng.randint(-100, 100)
        inner.append(start)
        middle.append(start + difference)
        if len(outer) < outer_count:
            outer.append(max(0, min(4095, start + 2 * difference + sagitta)))
    while len(inner) < inner_count:
        inner.append(rng.randint(0, 4095))
    while len(middle) < middle_count:
        middle.append(rng.randint(0, 4095))
    while len(outer) < outer_count:
        outer.append(rng.randint(0, 4095))
    return (sorted_hits(inner, lambda position: rng.randint(0, 15)),
            sorted_hits(middle, fixed_segment(middle_segment)),
            sorted_hits(outer, lambda position: rng.randint(0, 15)))


def record_of(config, table, inner, middle, rows):
    """Flag count and best curvature of hypothetical rows."""
    seeds, _ = model.build_seeds(inner, middle, config, table)
    reduction = model.reduce_seeds(seeds, rows, config)
    return reduction.count, reduction.best


def rows_of(outer, limit=model.ROW_SLOTS):
    rows = {}
    for position, _ in outer:
        row = rows.setdefault(position >> 7, [])
        if len(row) < limit:
            row.append(position)
    return rows


def small_config():
    return model.Config(pair_lo=SMALL_REGISTERS[model.REG_PAIR_LO],
                        pair_hi=SMALL_REGISTERS[model.REG_PAIR_HI],
                        ext_offset=SMALL_REGISTERS[model.REG_EXT_OFFSET],
                        bend_shift=SMALL_REGISTERS[model.REG_BEND_SHIFT],
                        sag_window=SMALL_REGISTERS[model.REG_SAG_WINDOW],
                        curv_threshold=SMALL_REGISTERS[model.REG_CURV_THRESHOLD])


def table_list(entries):
    table = [None] * model.TABLE_ENTRIES
    for address, value in entries.items():
        table[address] = value
    return table


def middle_hits(positions):
    return sorted_hits(positions, fixed_segment(SMALL_SEGMENT))


def plain_hits(positions, segment=0):
    return sorted_hits(positions, fixed_segment(segment))


def full_flag_event():
    """128 pairs in one outer row of 8 hits, every triplet flags."""
    inner = plain_hits(range(1040, 1048))
    middle = middle_hits(range(1048, 1064))
    outer = plain_hits(range(1140, 1148))
    return inner, middle, outer


def dr9_event():
    """Ten seeds, each into its own row, three bins apart."""
    inner = []
    middle = []
    outer = []
    for index in range(10):
        outer_bin = 1 + 3 * index
        predicted = 128 * outer_bin + 10
        difference = 20 + (9 * index) % 60
        inner.append(predicted - 2 * difference)
        middle.append(predicted - difference)
        outer.append(predicted + 55 + 4 * index)
        outer.append(predicted + 2)
    return plain_hits(inner, 7), middle_hits(middle), plain_hits(outer, 3)


def check_dr9(inner, middle, outer):
    config = small_config()
    table = table_list(small_table())
    seeds, _ = model.build_seeds(inner, middle, config, table)
    rows = rows_of(outer)
    right = model.reduce_seeds(seeds, rows, config)
    bins = [seed.outer_bin for seed in seeds]
    assert len(set(bins)) == len(bins), "DR-9 seeds share a row"
    for shift in (-1, 1):
        flags = 0
        for index, seed in enumerate(seeds):
            other = index + shift
            if 0 <= other < len(seeds):
                shifted = {seed.outer_bin: rows.get(seeds[other].outer_bin, [])}
                flags += model.reduce_seeds([seed], shifted, config).count
        assert flags == 0, "a shifted seed-row pairing flags"
    assert right.count == len(seeds), "DR-9 right pairing does not flag every seed"


def dr2_events():
    """Slot reuse: 5 hits in bin 10 and 2 in bin 12, then 1 hit in bin 10 only."""
    inner = plain_hits([1200, 1400], 2)
    middle = middle_hits([1240, 1470])
    old_outer = plain_hits([1285, 1340, 1350, 1360, 1370, 1600, 1610], 4)
    new_outer = plain_hits([1290], 4)
    return inner, middle, old_outer, new_outer


def check_dr2(inner, middle, old_outer, new_outer):
    config = small_config()
    table = table_list(small_table())
    new_rows = rows_of(new_outer)
    stale_rows = rows_of(old_outer)
    for outer_bin, row in new_rows.items():
        stale_rows[outer_bin] = row + stale_rows.get(outer_bin, [])[len(row):]
    right = record_of(config, table, inner, middle, new_rows)
    stale = record_of(config, table, inner, middle, stale_rows)
    assert right != stale, "stale rows would not change the DR-2 record"
    assert right[0] == 0, "DR-2 new event should not flag"


def case_dr_cases():
    rng = random.Random(1003)
    builder = CaseBuilder("dr_cases")
    builder.sync()
    load(builder, SMALL_REGISTERS, small_table())
    tags = Tags()

    # DR-1: ten events with an empty inner layer
    builder.note("DR-1: ten consecutive events with an empty inner layer")
    for _ in range(10):
        _, middle, outer = small_event(rng, 4, 4, 4)
        builder.event(tags.next(), [], middle, outer)

    # DR-1: all 1024 triplets flag, then an event without a pair
    builder.note("DR-1: a 128-pair event (1024 flags) followed by a 0-pair event")
    inner, middle, outer = full_flag_event()
    builder.event(tags.next(), inner, middle, outer)
    builder.event(tags.next(), plain_hits(range(3000, 3011)), middle_hits(range(100, 111)),
                  plain_hits(range(200, 4000, 300)))
    builder.barrier(200)

    # DR-1: final events before idle
    builder.note("DR-1: a final event before idle, with and without pairs")
    builder.event(tags.next(), plain_hits([500]), middle_hits([2000]), plain_hits([2100]))
    builder.barrier(300)
    inner, middle, outer = small_event(rng, 6, 6, 6)
    builder.event(tags.next(), inner, middle, outer, closing=("empty", "empty", "empty_last"))
    builder.barrier(300)

    # DR-2: slot reuse with fewer hits, and a seed into a bin without hits
    builder.note("DR-2: slot 3 reused with fewer outer hits a bin")
    inner, middle, old_outer, new_outer = dr2_events()
    check_dr2(inner, middle, old_outer, new_outer)
    while tags.value % 8 != 3:
        builder.event(tags.next(), *small_event(rng, 3, 3, 3))
    builder.event(tags.next(), inner, middle, old_outer)
    for _ in range(7):
        filler_inner, filler_middle, filler_outer = small_event(rng, 5, 5, 5)
        builder.event(tags.next(), filler_inner, filler_middle, filler_outer)
    builder.event(tags.next(), inner, middle, new_outer)
    builder.barrier(50)

    # DR-5: one event lost on each layer in turn
    builder.note("DR-5: one event lost on the inner, middle and outer layer in turn")
    for index in range(12):
        tag = tags.next()
        inner, middle, outer = small_event(rng, 8, 8, 8)
        if index == 2:
            inner = None
        if index == 5:
            middle = None
            inner = sorted_hits([rng.randint(0, 4095) for _ in range(66)], fixed_segment(1))
            outer = plain_hits([2600 + 5 * step for step in range(9)] + [100, 900])
        if index == 8:
            outer = None
        builder.event(tag, inner, middle, outer)
    builder.barrier(50)

    # DR-9: consecutive seeds read different rows
    builder.note("DR-9: only the right seed-row pairing flags")
    inner, middle, outer = dr9_event()
    check_dr9(inner, middle, outer)
    builder.event(tags.next(), inner, middle, outer)
    builder.event(tags.next(), inner, middle, outer, order=(OUTER, MIDDLE, INNER))
    builder.barrier(50)

    # DR-13: a closing word as the 65th or later hit
    builder.note("DR-13: a last word as the 65th or 70th hit closes the event")
    base_inner = plain_hits([64 * step for step in range(64)], 1)
    base_middle = middle_hits([64 * step + 30 for step in range(64)])
    base_outer = plain_hits([64 * step + 90 + step % 5 for step in range(64)], 2)
    extra_inner = base_inner + [(4060, 1)]
    extra_middle = middle_hits([58 * step + 30 for step in range(70)])
    extra_outer = base_outer + [(4095, 2)]
    builder.event(tags.next(), extra_inner, base_middle, base_outer)
    builder.event(tags.next(), base_inner, extra_middle, base_outer)
    builder.event(tags.next(), base_inner, base_middle, extra_outer)
    builder.barrier(50)
    builder.end()
    return builder


def case_overflow():
    rng = random.Random(1004)
    builder = CaseBuilder("overflow")
    builder.sync()
    load(builder, SMALL_REGISTERS, small_table())
    tags = Tags()
    config = small_config()
    table = table_list(small_table())

    # hit overflow on each layer
    builder.note("hit overflow: 70 hits on the inner, middle and outer layer in turn")
    for layer in (INNER, MIDDLE, OUTER):
        inner, middle, outer = small_event(rng, 40, 40, 40)
        full = [inner, middle, outer]
        extra = sorted_hits([rng.randint(0, 4095) for _ in range(70)],
                            fixed_segment(SMALL_SEGMENT))
        full[layer] = extra
        builder.event(tags.next(), *full)
    builder.barrier(20)

    # ninth and tenth hit of a row
    builder.note("row overflow: ten outer hits in bin 8, the last two would flag")
    inner = plain_hits([1000, 1004])
    middle = middle_hits([1030, 1036])
    outer_positions = [1070, 1071, 1072, 1073, 1120, 1121, 1122, 1123, 1140, 1145, 300, 2000]
    outer = plain_hits(outer_positions)
    kept = record_of(config, table, inner, middle, rows_of(outer))
    unlimited = record_of(config, table, inner, middle, rows_of(outer, limit=16))
    assert kept != unlimited, "row overflow does not change the record"
    assert kept[0] > 0, "the kept row slots do not flag"
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(20)

    # more than 128 pairs, each layer first
    builder.note("pair overflow: 12 x 12 hits, 144 pairs in the window, 128 kept")
    builder.note("the three events differ only in tag; their records must be equal but for "
                 "the tag")
    builder.note("the file order of layers cannot force the arrival order; the bench's "
                 "plusarg pacing decides which layer arrives first")
    inner = plain_hits(range(1000, 1012))
    middle = middle_hits(range(1020, 1032))
    outer = plain_hits(range(1094, 1102))
    seeds, total = model.build_seeds(inner, middle, config, table)
    assert total == 144
    kept = model.reduce_seeds(seeds, rows_of(outer), config)
    every_pair = []
    for inner_index in range(12):
        for middle_index in range(12):
            every_pair.append((inner_index, middle_index))
    inner_major = [model.seed_geometry(inner[i][0], middle[m][0], SMALL_SEGMENT, config)
                   for i, m in every_pair[:128]]
    for seed in inner_major:
        entry = table[seed.table_address]
        seed.factor = model.signed(entry, 16)
        seed.offset = model.signed(entry >> 16, 16)
    other = model.reduce_seeds(inner_major, rows_of(outer), config)
    assert (kept.count, kept.best) != (other.count, other.best), \
        "pair order does not change the record"
    for order in ((INNER, MIDDLE, OUTER), (MIDDLE, OUTER, INNER), (OUTER, INNER, MIDDLE)):
        builder.note(f"this event: {model.LAYER_NAMES[order[0]]} layer intended first")
        builder.event(tags.next(), inner, middle, outer, order=order)
        builder.barrier(20)

    # pair overflow together with hit overflow
    builder.note("pair overflow with inner and middle hit overflow")
    inner = plain_hits([1000 + 3 * step for step in range(70)])
    middle = middle_hits([1010 + 3 * step for step in range(70)])
    outer = plain_hits([1100 + 9 * step for step in range(64)])
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(20)
    builder.end()
    return builder


def case_config_table():
    rng = random.Random(1005)
    builder = CaseBuilder("config_table")
    builder.sync()

    # reset values
    builder.note("registers at their reset values")
    for address in (model.REG_ID, *model.RW_REGISTERS, *model.COUNTER_REGISTERS):
        builder.read_register(address)

    # read-write registers
    builder.note("every register written and read back, with bits beyond its field")
    builder.write_register(model.REG_ID, 0x12345678)
    builder.read_register(model.REG_ID)
    patterns = {
        model.REG_PAIR_LO: (0x1F38, 0xFFFFFFFF, 0x00000ABC),
        model.REG_PAIR_HI: (0x0123, 0xFFFFE000, 0x00001555),
        model.REG_EXT_OFFSET: (0x80, 0xFFFFFF7F, 0x5A),
        model.REG_BEND_SHIFT: (0x7, 0xFFFFFFF8, 0x5),
        model.REG_SAG_WINDOW: (0x7FFF, 0x8000, 0x2AAA),
        model.REG_CURV_THRESHOLD: (0xFFFF, 0x12340000, 0x5555),
    }
    for address, values in patterns.items():
        for value in values:
            builder.write_register(address, value)
            builder.read_register(address)
    for address in (0x07, 0x0F, 0x15, 0x7F, 0xFF):
        builder.write_register(address, 0xFFFFFFFF)
        builder.read_register(address)
    builder.barrier()

    # full table
    builder.note("all 512 table entries written, then read back")
    values = [rng.getrandbits(32) for _ in range(model.TABLE_ENTRIES)]
    for address in range(SMALL_SEGMENT, model.TABLE_ENTRIES, 16):
        values[address] = table_entry(rng.randint(-32768, 32767), rng.randint(-40, 40))
    for address, value in enumerate(values):
        builder.write_table(address, value)
    for address in range(model.TABLE_ENTRIES):
        builder.read_table(address)
    builder.barrier()

    # pass buffer and done frames
    builder.note("a frame sent into a busy node passes with done clear and does nothing")
    builder.read_register(model.REG_ID)
    builder.ring(ring_frame(True, True, 7, 0xDEADBEEF), back_to_back=True)
    builder.read_table(7)
    builder.barrier()
    builder.read_register(model.REG_SAG_WINDOW)
    builder.ring(ring_frame(True, False, model.REG_SAG_WINDOW, 0x0100), back_to_back=True)
    builder.read_register(model.REG_SAG_WINDOW)
    builder.note("a frame with done set is forwarded unchanged")
    builder.ring(ring_frame(True, False, model.REG_PAIR_HI, 0x0042, done=True))
    builder.ring(ring_frame(False, True, 3, 0x01020304, done=True))
    builder.read_register(model.REG_PAIR_HI)
    builder.barrier()

    # counters
    builder.note("counters: traffic with each kind of status, then read and clear")
    builder.configure(SMALL_REGISTERS)
    builder.barrier()
    tags = Tags(60)
    for index in range(9):
        inner, middle, outer = small_event(rng, 10, 10, 10)
        if index == 1:
            inner = sorted_hits([rng.randint(0, 4095) for _ in range(66)], fixed_segment(2))
        if index == 2:
            middle = sorted_hits([rng.randint(0, 4095) for _ in range(67)],
                                 fixed_segment(SMALL_SEGMENT))
        if index == 3:
            outer = plain_hits([rng.randint(0, 4095) for _ in range(68)])
        if index == 4:
            outer = plain_hits([700 + step for step in range(9)])
        if index == 5:
            inner = plain_hits(range(2000, 2012))
            middle = middle_hits(range(2020, 2032))
        if index == 6:
            outer = None
        builder.event(tags.next(), inner, middle, outer)
    builder.barrier(20)
    for address in model.COUNTER_REGISTERS:
        builder.read_register(address)
    for address in model.COUNTER_REGISTERS:
        builder.write_register(address, rng.getrandbits(32))
        builder.read_register(address)
    builder.barrier()
    inner, middle, outer = small_event(rng, 10, 10, 10)
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(20)
    builder.read_register(model.REG_EVENTS)
    builder.read_register(model.REG_MISMATCHES)
    builder.barrier()
    builder.end()
    return builder


# resets

RESET_TABLE_SEGMENT = 5
RESET_THRESHOLD = 20


def reset_table():
    """Bend bins 0-31 at the reset shift, middle segment 5."""
    entries = {}
    for bend_bin in range(32):
        factor = q15(0.70 + 0.008 * bend_bin) if bend_bin % 5 else q15(-0.72)
        entries[(bend_bin << 4) | RESET_TABLE_SEGMENT] = table_entry(factor, (bend_bin % 7) - 3)
    return entries


def reset_event(rng, count):
    return small_event(rng, count, count, count, pair_hi=255)


def resume_stream(builder, rng, tags, count):
    """Words after a trigger reset: each layer resumes mid-event or at the next event."""
    current = tags.next()
    following = [tags.next(), tags.next()]
    events = [reset_event(rng, count) for _ in range(3)]
    for layer in (INNER, MIDDLE, OUTER):
        if rng.random() < 0.6:
            tail = events[0][layer][rng.randint(0, count - 1):]
            builder.layer_event(layer, current, tail)
    for index, tag in enumerate(following):
        builder.event(tag, *events[index + 1])


def threshold_and_check(builder, rng, tags, count=12):
    builder.write_register(model.REG_CURV_THRESHOLD, RESET_THRESHOLD)
    builder.barrier()
    builder.event(tags.next(), *reset_event(rng, count))
    builder.barrier(10)


def sweep_frame(step, table):
    """Frames whose outcome is the same before, after or without a trigger reset."""
    entry = sorted(table)[step % len(table)]
    choices = (
        ring_frame(False, False, model.REG_ID, 0),
        ring_frame(False, True, entry, 0),
        ring_frame(True, True, entry, table[entry]),
        ring_frame(True, False, model.REG_PAIR_LO, 0),
        ring_frame(False, False, model.REG_PAIR_HI, 0),
        ring_frame(True, False, model.REG_BEND_SHIFT, 3),
    )
    return choices[step % len(choices)]


# The read's request rises about 8 ring_clk cycles (46 trig_clk cycles) after
# its first byte, and the ring side sees the acknowledge about 3 ring_clk cycles
# later. The delays step across that window, with room for the random gaps
# between ring bytes. The reset outlasts the read's return and the first byte
# of the next frame.
HELD_READ_DELAYS = range(24, 128, 8)
HELD_READ_RESET_LENGTH = 120


def trigger_reset_case(name, which, seed):
    rng = random.Random(seed)
    builder = CaseBuilder(name)
    builder.sync()
    table = reset_table()
    load(builder, {}, table)
    tags = Tags()
    threshold_and_check(builder, rng, tags)

    # resets from random states in mid-traffic
    builder.note("resets at random points of random traffic")
    for point in range(5 if which == model.RESET_TRIG else 3):
        for _ in range(rng.randint(1, 4)):
            builder.event(tags.next(), *reset_event(rng, rng.randint(1, 40)))
        length = 0 if point % 2 == 0 else rng.randint(21, 60)
        if which == model.RESET_BOTH:
            length = 0
        builder.reset(which, length=length, delay=rng.randint(0, 400))
        resume_stream(builder, rng, tags, 10)
        builder.read_register(model.REG_ID)
        builder.barrier()
        threshold_and_check(builder, rng, tags)

    # reset in each cycle of an event
    builder.note("DR-5: reset in mid-event, at steps of the delay across a 16-hit event")
    steps = range(0, 100, 4) if which == model.RESET_TRIG else range(0, 100, 20)
    for point, delay in enumerate(steps):
        builder.event(tags.next(), *reset_event(rng, 16))
        builder.reset(which, delay=delay)
        resume_stream(builder, rng, tags, 6)
        builder.read_register(model.REG_ID)
        builder.barrier()
        if point % 3 == 0:
            threshold_and_check(builder, rng, tags, 6)

    # reset in each ring cycle of a ring operation
    builder.note("reset in each ring_clk cycle of a ring operation, counted from its first byte")
    for delay in range(28):
        builder.ring(sweep_frame(delay, table))
        builder.reset(which, delay=delay, ring_relative=True)
        builder.sync(tags.value, barrier=False)
        if which == model.RESET_TRIG or delay % 3 == 0:
            builder.read_register(model.REG_ID)
        builder.barrier()
        builder.read_register(model.REG_ID)
        builder.barrier()
        if delay % 4 == 3:
            threshold_and_check(builder, rng, tags, 6)

    # a read held across a long trigger reset while a write frame enters the node
    if which == model.RESET_TRIG:
        builder.note("a register read whose request is live when a long trig_rst_n asserts, then "
                     "a write frame that enters the node during the reset; the read is repeated "
                     "after the release and must stay a read of PAIR_HI")
        for delay in HELD_READ_DELAYS:
            builder.read_register(model.REG_PAIR_HI)
            bend_shift_reset = model.RW_REGISTERS[model.REG_BEND_SHIFT][1]
            builder.write_register(model.REG_BEND_SHIFT, bend_shift_reset)
            builder.reset(which, length=HELD_READ_RESET_LENGTH, delay=delay)
            builder.sync(tags.value)
            builder.read_register(model.REG_PAIR_HI)
            builder.barrier()
    builder.end()
    return builder


def case_trig_reset():
    return trigger_reset_case("trig_reset", model.RESET_TRIG, 1006)


def case_both_reset():
    return trigger_reset_case("both_reset", model.RESET_BOTH, 1008)


# scan mode

SCAN_PULSE_FULL_DELAYS = (40, 70, 100, 130)
SCAN_PULSE_SMALL_DELAYS = range(0, 40)
SCAN_ROW_BIN = 20

# idle cycles before each pulsed event, longer than the bench's paced interval of 160
# cycles, so that the event's words are offered as soon as the reset command is reached
PACED_HOLD = 170


def scan_pulse_check(builder, rng, tags):
    """Closing words after the reset, the threshold again, and an event with its own record."""
    builder.sync(tags.value)
    threshold_and_check(builder, rng, tags, 6)


def reset_full_flag_event():
    """full_flag_event at the reset settings and a threshold of 20: all 1024 triplets flag."""
    inner, middle, outer = full_flag_event()
    config = model.Config(curv_threshold=RESET_THRESHOLD)
    table = table_list(reset_table())
    flags, _ = record_of(config, table, inner, middle, rows_of(outer))
    assert flags == 1024, "every triplet must flag at the reset settings"
    return inner, middle, outer


def scan_row_events():
    """A pair whose four outer hits flag, and two hits of the same bin that do not."""
    inner = plain_hits([2400], 2)
    middle = middle_hits([2500])
    outer = plain_hits([2655, 2665, 2675, 2685], 4)
    other_outer = plain_hits([2600, 2605], 4)
    config = small_config()
    table = table_list(small_table())
    seeds, _ = model.build_seeds(inner, middle, config, table)
    assert len(seeds) == 1 and seeds[0].outer_bin == SCAN_ROW_BIN, "scan row pair misplaced"
    assert all(position >> 7 == SCAN_ROW_BIN for position, _ in outer + other_outer)
    flags, _ = record_of(config, table, inner, middle, rows_of(outer))
    assert flags == len(outer), "the scan row hits must all flag"
    stale_flags, _ = record_of(config, table, inner, middle, rows_of(other_outer + outer[2:]))
    assert stale_flags == len(outer) - 2, "the other hits must not flag"
    return inner, middle, outer, other_outer


def case_scan_mode():
    rng = random.Random(1010)
    builder = CaseBuilder("scan_mode")
    builder.sync()
    load(builder, {}, reset_table())
    tags = Tags()
    threshold_and_check(builder, rng, tags)

    # reset pulses without a clock edge, in scan mode
    builder.note("trig_rst_n shorter than one period with scan_mode high, while every engine "
                 "holds a flagged triplet in each stage")
    for delay in SCAN_PULSE_FULL_DELAYS:
        builder.barrier(PACED_HOLD)
        builder.event(tags.next(), *reset_full_flag_event())
        builder.reset(model.RESET_TRIG, delay=delay, scan_pulse=True)
        scan_pulse_check(builder, rng, tags)
    builder.note("the same pulse in each cycle across a two-pair event, so that its last seed "
                 "passes each stage of the generator")
    for delay in SCAN_PULSE_SMALL_DELAYS:
        inner = plain_hits([700, 760], 7)
        middle = middle_hits([800])
        outer = plain_hits([880, 900, 940], 3)
        builder.event(tags.next(), inner, middle, outer)
        builder.reset(model.RESET_TRIG, delay=delay, scan_pulse=True)
        builder.sync(tags.value, barrier=False)
        builder.barrier(PACED_HOLD)
    threshold_and_check(builder, rng, tags, 6)
    load(builder, SMALL_REGISTERS, small_table())

    # an event with scan_mode high: the macros are neither written nor read
    builder.note("an event in scan mode repeats the previous event's hits; it must see the "
                 "macro outputs of that event and not the rows of its own slot")
    inner, middle, outer, other_outer = scan_row_events()
    while tags.value % 8 != 0:
        builder.event(tags.next(), [], [], [])
    builder.event(tags.next(), [], middle_hits([1000]), other_outer)
    for _ in range(6):
        builder.event(tags.next(), [], [], [])
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(10, scan_mode=True)
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(10, scan_mode=False)
    builder.event(tags.next(), inner, middle, outer)
    builder.barrier(10)
    builder.end()
    return builder


# hits out of strip order

def same_side_of_bounds(first, second, middle):
    """True when two inner positions lie on the same side of every window bound."""
    pair_lo = SMALL_REGISTERS[model.REG_PAIR_LO]
    pair_hi = SMALL_REGISTERS[model.REG_PAIR_HI]
    for pos_middle, _ in middle:
        if (first < pos_middle - pair_hi) != (second < pos_middle - pair_hi):
            return False
        if (first <= pos_middle - pair_lo) != (second <= pos_middle - pair_lo):
            return False
    return True


def shuffled_event(rng):
    """Middle and outer layers shuffled, and neighbouring inner hits swapped where no
    window bound of a middle hit lies between them."""
    while True:
        inner, middle, outer = small_event(rng, 16, 6, 12)
        middle = rng.sample(middle, len(middle))
        outer = rng.sample(outer, len(outer))
        swaps = 0
        for index in range(0, len(inner) - 1, 2):
            if same_side_of_bounds(inner[index][0], inner[index + 1][0], middle):
                inner[index], inner[index + 1] = inner[index + 1], inner[index]
                swaps += 1
        if swaps >= 2:
            return inner, middle, outer


def case_out_of_order():
    rng = random.Random(1011)
    builder = CaseBuilder("out_of_order")
    builder.sync()
    load(builder, SMALL_REGISTERS, small_table())
    tags = Tags()

    # one layer out of order at a time
    builder.note("outer hits in reverse and random order: each row fills in arrival order")
    inner, middle, outer = full_flag_event()
    builder.event(tags.next(), inner, middle, list(reversed(outer)))
    inner, middle, outer = dr9_event()
    builder.event(tags.next(), inner, middle, rng.sample(outer, len(outer)))
    builder.note("middle hits in reverse order: seeds follow the middle arrival order")
    builder.event(tags.next(), inner, list(reversed(middle)), outer)
    inner, middle, outer = full_flag_event()
    builder.event(tags.next(), inner, rng.sample(middle, len(middle)), outer)
    builder.barrier(10)

    # every layer out of order
    builder.note("middle and outer shuffled, inner hits swapped only where no window bound "
                 "lies between them")
    for _ in range(8):
        builder.event(tags.next(), *shuffled_event(rng))
    builder.barrier(10)
    builder.end()
    return builder


# lost events ahead of a full event

LOST_OUTER_STEP = 100
LOST_IDLE = 50


def lost_run_case(name, lost, seed):
    """Tags lost on the inner and middle layers but sent on the outer layer, ahead of a
    128-pair event whose inner and middle layers close last. The same event runs first
    with no lost tag ahead of it."""
    rng = random.Random(seed)
    builder = CaseBuilder(name)
    builder.sync()
    load(builder, WORKLOAD_REGISTERS, workload_table())
    pair_lo = WORKLOAD_REGISTERS[model.REG_PAIR_LO]
    pair_hi = WORKLOAD_REGISTERS[model.REG_PAIR_HI]
    inner, middle, outer = limit_event(rng, pair_lo, pair_hi, 0, 0, exact=model.MAX_PAIRS)

    # keep eight outer hits, so that the outer layer closes before the other two
    outer = outer[:model.ROW_SLOTS]
    close_last = (OUTER, INNER, MIDDLE)
    tags = Tags()

    # the event alone
    builder.note("a 128-pair event with no lost tag ahead, inner and middle closing last")
    builder.event(tags.next(), inner, middle, outer, order=close_last)
    builder.barrier(LOST_IDLE)

    # the same event behind the lost tags
    builder.note(f"{lost} tags lost on the inner and middle layers and sent on the outer layer, "
                 "then the same event")
    for _ in range(lost):
        tag = tags.next()
        builder.event(tag, None, None, plain_hits([LOST_OUTER_STEP * tag]))
    builder.event(tags.next(), inner, middle, outer, order=close_last)
    closing_index = len(builder.words) - 1
    builder.barrier(LOST_IDLE)
    builder.end()
    check_lost_run(builder, lost, inner, middle, outer, closing_index)
    return builder


def check_lost_run(builder, lost, inner, middle, outer, closing_index):
    """The lost tags retire with mismatch records, and the event behind them gives the
    record of the event alone, checked from its last middle word."""
    expected, _ = model.run_words(builder.words)
    records = [(word >> 40) & 0xFFFF for word in expected if word >> 56 == 1]
    values = [model.decode_record(word & 0xFFFFFFFFFF)
              for word in expected if word >> 56 == 1]
    assert len(values) == lost + 2, "a lost run gives other than one record a tag"
    config = model.Config(pair_lo=WORKLOAD_REGISTERS[model.REG_PAIR_LO],
                          pair_hi=WORKLOAD_REGISTERS[model.REG_PAIR_HI],
                          ext_offset=WORKLOAD_REGISTERS[model.REG_EXT_OFFSET],
                          bend_shift=WORKLOAD_REGISTERS[model.REG_BEND_SHIFT],
                          sag_window=WORKLOAD_REGISTERS[model.REG_SAG_WINDOW],
                          curv_threshold=WORKLOAD_REGISTERS[model.REG_CURV_THRESHOLD])
    count, best = record_of(config, table_list(workload_table()), inner, middle,
                            rows_of(outer))
    for value in (values[0], values[-1]):
        assert (value["count"], value["best"], value["status"]) == (count, best, 0), \
            "the event's record differs from the model's reduction"
    assert count > 0, "the event flags nothing"
    for tag, value in enumerate(values[1:-1], start=1):
        assert value == model.decode_record(model.make_record(tag, False, 0, 0,
                                                              model.STATUS_MISMATCH)), \
            f"lost tag {tag} does not retire with a mismatch record"
    assert records[1:-1] == [model.NO_LATENCY] * lost, "a retired tag has a latency check"
    assert records[-1] == closing_index, "the latency is not counted from the last middle word"
    assert builder.words[closing_index] >> 56 == (model.CMD_HIT << 4) | MIDDLE


def case_lost_run3():
    return lost_run_case("lost_run3", 3, 1012)


def case_lost_run7():
    return lost_run_case("lost_run7", model.SLOTS - 1, 1013)


# events lost on one layer while the others send them

def lost_layer_table():
    """Every bend bin of segment 0, the segment of all hits in the lost-layer case."""
    return {bend_bin << 4: table_entry(q15(0.80 + 0.005 * bend_bin), bend_bin % 7 - 3)
            for bend_bin in range(32)}


def lost_layer_case():
    """Tags that the inner layer sends and the middle layer lost, the mirror of it,
    and longer runs, with registers at their reset values. All three layers offer their
    first words in the same cycle and hold each word until it transfers."""
    builder = CaseBuilder("lost_layers")
    builder.sync()
    load(builder, {}, lost_layer_table())

    # two tags lost on the middle layer, one word a layer and event
    builder.note("tags 56 and 57 lost on the middle layer; inner and outer send 56 to 58")
    for tag, offset in ((56, 0), (57, 1), (58, 2)):
        builder.hit(INNER, hit_word(100 + offset, 0, tag, last=True))
        builder.hit(OUTER, hit_word(200 + offset, 0, tag, last=True))
    builder.hit(MIDDLE, hit_word(152, 0, 58, last=True))
    builder.barrier(LOST_IDLE)

    # the mirror: two tags lost on the inner layer
    builder.note("tags 59 and 60 lost on the inner layer; middle and outer send 59 to 61")
    for tag, offset in ((59, 0), (60, 1), (61, 2)):
        builder.hit(MIDDLE, hit_word(150 + offset, 0, tag, last=True))
        builder.hit(OUTER, hit_word(200 + offset, 0, tag, last=True))
    builder.hit(INNER, hit_word(100, 0, 61, last=True))
    builder.barrier(LOST_IDLE)

    # 21 tags lost on the middle layer, which wraps the tags past 63
    builder.note("tags 62 to 18 lost on the middle layer; inner and outer send 62 to 19")
    for step in range(22):
        tag = (62 + step) % 64
        builder.hit(INNER, hit_word(100 + step, 0, tag, last=True))
        builder.hit(OUTER, hit_word(200 + step, 0, tag, last=True))
    builder.hit(MIDDLE, hit_word(152, 0, 19, last=True))
    builder.barrier(LOST_IDLE)

    # lost tags on both search layers in turn, with two hits a word group
    builder.note("tags 20 and 21 lost on the middle layer, then 22 and 23 on the inner layer, "
                 "then 24 on the outer layer; every layer sends 25")
    for tag in range(20, 26):
        if tag not in (22, 23):
            builder.layer_event(INNER, tag, plain_hits([300 + tag, 900 + tag]))
        if tag not in (20, 21):
            builder.layer_event(MIDDLE, tag, plain_hits([320 + tag, 920 + tag]))
        if tag != 24:
            builder.layer_event(OUTER, tag, plain_hits([340 + tag, 940 + tag]))
    builder.barrier(LOST_IDLE)
    builder.end()
    return builder


def case_lost_layers():
    return lost_layer_case()


def case_ring_reset():
    rng = random.Random(1007)
    builder = CaseBuilder("ring_reset")
    builder.sync()
    load(builder, SMALL_REGISTERS, small_table())
    tags = Tags()
    table = small_table()
    entries = sorted(table)

    # reset in each ring cycle of a ring operation
    builder.note("ring reset in each ring_clk cycle of a ring operation, counted from its "
                 "first byte")
    for delay in range(30):
        entry = entries[delay % len(entries)]
        choices = (
            ring_frame(False, False, model.REG_ID, 0),
            ring_frame(False, True, entry, 0),
            ring_frame(True, True, entry, table[entry]),
            ring_frame(True, False, model.REG_CURV_THRESHOLD,
                       SMALL_REGISTERS[model.REG_CURV_THRESHOLD]),
            ring_frame(False, False, model.REG_SAG_WINDOW, 0),
        )
        builder.ring(choices[delay % len(choices)])
        length = 0 if delay % 3 else 7
        builder.reset(model.RESET_RING, length=length, delay=delay, ring_relative=True)
        builder.event(tags.next(), *small_event(rng, 6, 6, 6))
        if delay % 3 == 0:
            builder.read_register(model.REG_ID)
        builder.barrier()
        builder.read_register(model.REG_PAIR_HI)
        builder.barrier()

    # resets at random points of ring traffic
    builder.note("ring resets at random points of ring traffic, with a frame in the pass buffer")
    for point in range(6):
        builder.read_table(entries[point])
        builder.ring(ring_frame(False, False, model.REG_ID, 0), back_to_back=point % 2 == 1)
        builder.reset(model.RESET_RING, length=rng.randint(3, 8), delay=rng.randint(0, 250))
        builder.event(tags.next(), *small_event(rng, 8, 8, 8))
        builder.read_register(model.REG_ID)
        builder.barrier()

    # a write after the reset
    builder.note("writes and read-back after ring resets")
    builder.write_register(model.REG_CURV_THRESHOLD, 25)
    builder.read_register(model.REG_CURV_THRESHOLD)
    builder.barrier()
    builder.event(tags.next(), *small_event(rng, 12, 12, 12))
    builder.barrier()
    builder.end()
    return builder


# random traffic

RANDOM_SEGMENT = 9


def random_table(rng):
    entries = {}
    for bend_bin in range(32):
        factor = rng.randint(-32768, 32767) if bend_bin % 4 == 0 else rng.randint(12000, 32767)
        entries[(bend_bin << 4) | RANDOM_SEGMENT] = table_entry(factor, rng.randint(-60, 60))
    return entries


def random_registers(rng):
    pair_lo = rng.randint(-200, 100)
    pair_hi = pair_lo + rng.choice((rng.randint(0, 60), rng.randint(60, 400)))
    return {
        model.REG_PAIR_LO: pair_lo & 0x1FFF,
        model.REG_PAIR_HI: pair_hi & 0x1FFF,
        model.REG_EXT_OFFSET: rng.randint(-128, 127) & 0xFF,
        model.REG_BEND_SHIFT: rng.randint(0, 7),
        model.REG_SAG_WINDOW: rng.choice((rng.randint(0, 300), rng.randint(100, 600),
                                           rng.randint(0, 32767))),
        model.REG_CURV_THRESHOLD: rng.choice((rng.randint(0, 60), rng.randint(0, 120),
                                              rng.randint(0, 400), rng.randint(0, 65535))),
    }


def random_positions(rng, count):
    if rng.random() < 0.3:
        centre = rng.randint(0, 4095)
        return [max(0, min(4095, int(rng.gauss(centre, 300)))) for _ in range(count)]
    return [rng.randint(0, 4095) for _ in range(count)]


def random_count(rng):
    draw = rng.random()
    if draw < 0.08:
        return 0
    if draw < 0.48:
        return rng.randint(1, 20)
    if draw < 0.88:
        return rng.randint(20, 64)
    return rng.randint(60, 70)


def random_event(rng, registers):
    counts = [random_count(rng) for _ in range(3)]
    pair_lo = model.signed(registers[model.REG_PAIR_LO], 13)
    pair_hi = model.signed(registers[model.REG_PAIR_HI], 13)
    ext_offset = model.signed(registers[model.REG_EXT_OFFSET], 8)
    positions = [[], [], []]
    for _ in range(rng.randint(min(counts) // 2, min(counts))):
        difference = rng.randint(pair_lo, pair_hi)
        start = rng.randint(max(0, -difference), min(4095, 4095 - difference))
        positions[INNER].append(start)
        positions[MIDDLE].append(start + difference)
        predicted = start + 2 * difference + ext_offset + rng.randint(-150, 150)
        positions[OUTER].append(max(0, min(4095, predicted)))
    for layer in (INNER, MIDDLE, OUTER):
        positions[layer] += random_positions(rng, counts[layer] - len(positions[layer]))
    inner = sorted_hits(positions[INNER], lambda position: rng.randint(0, 15))
    middle = sorted_hits(positions[MIDDLE], fixed_segment(RANDOM_SEGMENT))
    outer = sorted_hits(positions[OUTER], lambda position: rng.randint(0, 15))
    return inner, middle, outer


# window and threshold bits of both engine groups

BIT_SEGMENTS = (10, 11, 12, 13, 14)
BIT_DIFFERENCE = 100
BIT_PREDICTED = 128 * 20 + 10
BIT_OUTER_DELTA = 10
BIT_SEED_STEP = 4
WEST_SLOTS = 4
HALF_FACTOR = 16384
NEAR_UNIT_FACTOR = 32767
WIDE_WINDOW = 0x7FFF
WINDOW_PATTERNS = (0x5555, 0x2AAA)
THRESHOLD_PATTERNS = (0x4AAA, 0x3555)
THRESHOLD_TOP = 0x8000
WINDOW_BITS = 15
THRESHOLD_BITS = 16


def curvature_of(residual, factor):
    corrected = model.round_product(model.clamp(residual, -32768, 32767) * factor)
    return model.scale_curvature(corrected)


def first_residual(threshold, factor):
    """Least residual whose |k| reaches the threshold."""
    for residual in range(32768):
        if abs(curvature_of(residual, factor)) >= threshold:
            return residual
    raise RuntimeError(f"no residual reaches |k| = {threshold}")


def bit_settings():
    """Window, threshold, factor and the residual of seed 1 in slot 0, for each event.

    Seed 2 sees in slot j + 4 the residual that seed 1 sees in slot j, so the
    west slots 0-3 and the east slots 4-7 are tested alike. A window event puts
    residuals W and W + 1 into slots 0 and 1 (4 and 5), which every window bit
    decides. A threshold event puts |k| = T - 1 and T there. The last event
    has a threshold above every |k|, so that only its bit 15 keeps the flags off.
    """
    settings = []
    for window in WINDOW_PATTERNS:
        settings.append((window, 0, HALF_FACTOR, window))
    for threshold in THRESHOLD_PATTERNS:
        residual = first_residual(threshold, NEAR_UNIT_FACTOR) - 1
        settings.append((WIDE_WINDOW, threshold, NEAR_UNIT_FACTOR, residual))
    residual = first_residual(THRESHOLD_PATTERNS[0], NEAR_UNIT_FACTOR) - 1
    settings.append((WIDE_WINDOW, THRESHOLD_TOP | THRESHOLD_PATTERNS[0], NEAR_UNIT_FACTOR,
                     residual))
    return settings


def bit_event(segment):
    """Two seeds into one full outer row, the second four half-strips further on."""
    first_inner = BIT_PREDICTED - 2 * BIT_DIFFERENCE
    inner_positions = [first_inner, first_inner + BIT_SEED_STEP]
    middle_positions = [position + BIT_DIFFERENCE for position in inner_positions]
    outer_positions = [BIT_PREDICTED + BIT_OUTER_DELTA + slot for slot in range(model.ROW_SLOTS)]
    return (plain_hits(inner_positions), plain_hits(middle_positions, segment),
            plain_hits(outer_positions))


def group_result(seeds, rows, windows, thresholds):
    """Flag count and best |k|, each slot with its engine group's settings."""
    count = 0
    best = 0
    for seed in seeds:
        for slot, pos_outer in enumerate(rows.get(seed.outer_bin, [])):
            group = 0 if slot < WEST_SLOTS else 1
            triplet = model.evaluate_triplet(seed.pos_inner, seed.pos_middle, pos_outer,
                                             seed.factor, seed.offset, windows[group],
                                             thresholds[group])
            if triplet.flag:
                count += 1
                best = max(best, abs(triplet.curvature))
    return count, best


def exercised_bits(seeds, rows, window, threshold):
    """Group, register, bit and stuck value of each bit error that changes the record."""
    exercised = set()
    base = group_result(seeds, rows, (window, window), (threshold, threshold))
    for group in (0, 1):
        for name, value, width in (("window", window, WINDOW_BITS),
                                   ("threshold", threshold, THRESHOLD_BITS)):
            for bit in range(width):
                for stuck in (0, 1):
                    changed = value | (1 << bit) if stuck else value & ~(1 << bit)
                    if changed == value:
                        continue
                    windows = [window, window]
                    thresholds = [threshold, threshold]
                    if name == "window":
                        windows[group] = changed
                    else:
                        thresholds[group] = changed
                    if group_result(seeds, rows, windows, thresholds) != base:
                        exercised.add((group, name, bit, stuck))
    return exercised


def bit_events(builder, tags):
    """Every SAG_WINDOW and CURV_THRESHOLD bit, stuck at 0 and at 1, changes a record
    in the west and in the east engine group."""
    exercised = set()
    for segment, (window, threshold, factor, residual) in zip(BIT_SEGMENTS, bit_settings()):
        registers = {
            model.REG_PAIR_LO: BIT_DIFFERENCE,
            model.REG_PAIR_HI: BIT_DIFFERENCE,
            model.REG_EXT_OFFSET: 0,
            model.REG_BEND_SHIFT: 0,
            model.REG_SAG_WINDOW: window,
            model.REG_CURV_THRESHOLD: threshold,
        }
        entry = table_entry(factor, BIT_OUTER_DELTA - residual)
        inner, middle, outer = bit_event(segment)
        config = model.Config(pair_lo=BIT_DIFFERENCE, pair_hi=BIT_DIFFERENCE, ext_offset=0,
                              bend_shift=0, sag_window=window, curv_threshold=threshold)
        seeds, total = model.build_seeds(inner, middle, config, table_list({segment: entry}))
        assert total == 2, "a bit event forms other than two pairs"
        exercised |= exercised_bits(seeds, rows_of(outer), window, threshold)
        builder.note(f"SAG_WINDOW {window:#06x}, CURV_THRESHOLD {threshold:#06x}")
        builder.configure(registers)
        builder.write_table(segment, entry)
        builder.barrier()
        builder.event(tags.next(), inner, middle, outer)
        builder.barrier(20)
    missing = [(group, name, bit, stuck)
               for group in (0, 1)
               for name, width in (("window", WINDOW_BITS), ("threshold", THRESHOLD_BITS))
               for bit in range(width)
               for stuck in (0, 1)
               if (group, name, bit, stuck) not in exercised]
    assert not missing, f"bit errors that change no record: {missing}"


def case_random():
    rng = random.Random(1009)
    builder = CaseBuilder("random")
    builder.sync()
    table = random_table(rng)
    load(builder, {}, table)
    tags = Tags(rng.randint(0, 63))
    closings = ("last", "empty", "empty_last")
    for group in range(12):
        registers = random_registers(rng)
        builder.configure(registers)
        for address in rng.sample(sorted(registers), 2):
            builder.read_register(address)
        for address in rng.sample(sorted(table), 2):
            table[address] = table_entry(rng.randint(-32768, 32767), rng.randint(-300, 300))
            builder.write_table(address, table[address])
        builder.barrier(rng.randint(0, 30))
        for _ in range(12):
            inner, middle, outer = random_event(rng, registers)
            hits = [inner, middle, outer]
            if rng.random() < 0.05:
                lost = rng.randint(0, 2)
                pair_lo = model.signed(registers[model.REG_PAIR_LO], 13)
                pair_hi = model.signed(registers[model.REG_PAIR_HI], 13)
                if lost != OUTER or count_pairs(inner[:64], middle[:64], pair_lo,
                                                pair_hi) <= model.MAX_PAIRS:
                    hits[lost] = None
            closing = tuple(rng.choice(closings) for _ in range(3))
            builder.event(tags.next(), *hits, closing=closing,
                          order=rng.sample((INNER, MIDDLE, OUTER), 3))
        builder.barrier(rng.randint(0, 30))

    # window and threshold bits of both engine groups
    builder.note("every SAG_WINDOW and CURV_THRESHOLD bit, stuck at 0 or 1, changes a flag in "
                 "the west (slots 0-3) and the east (slots 4-7) engines")
    bit_events(builder, tags)
    builder.end()
    return builder


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)
    generators = {function.__name__[len("case_"):]: function
                  for function in CASES}
    names = arguments.names or list(generators)
    os.makedirs(arguments.directory, exist_ok=True)
    failed = False
    total_bytes = 0
    for name in names:
        print(f"case {name}: generating", flush=True)
        builder = generators[name]()
        expected, runner = model.run_words(builder.words)
        written = write_case(arguments.directory, builder, expected)
        command_path = os.path.join(arguments.directory, builder.name + ".cmd")
        reread, _ = model.run_words(model.read_words(command_path))
        if reread != expected:
            print(f"case {name}: the written command file gives another result", flush=True)
            failed = True
        total_bytes += written
        failed |= not report(builder, runner, written)
    print(f"all cases: {total_bytes / 1e6:.2f} MB", flush=True)
    return 1 if failed else 0


def write_case(directory, builder, expected):
    command_path = os.path.join(directory, builder.name + ".cmd")
    expected_path = os.path.join(directory, builder.name + ".exp")
    header = f"{builder.name}: generated by model/make_cases.py, remade with make cases"
    comments = dict(builder.comments)
    comments[0] = [header] + comments.get(0, [])
    model.write_words(command_path, builder.words, comments)
    model.write_words(expected_path, expected, {0: [header]})
    return os.path.getsize(command_path) + os.path.getsize(expected_path)


def report(builder, runner, written):
    summary = runner.summary
    ratio = summary.flags / summary.triplets if summary.triplets else 0.0
    print(f"case {builder.name}: {len(builder.words)} commands, {summary.events} events, "
          f"{summary.retired} retired, {summary.pairs} pairs, {summary.triplets} triplets, "
          f"{summary.flags} flags ({100 * ratio:.1f}% of triplets), "
          f"{summary.flagged_events} events flagged, {summary.frames} ring frames, "
          f"{summary.resets} resets, about {summary.cycles:,.0f} trig_clk cycles, "
          f"{written / 1e3:.0f} kB", flush=True)
    good = True
    limit = TABLE_LOAD_CYCLE_LIMIT if builder.name == "config_table" else RUN_CYCLE_LIMIT
    if summary.cycles > limit:
        print(f"case {builder.name}: estimate above {limit:,} cycles", flush=True)
        good = False
    if builder.name == "workload" and not 0.05 <= ratio <= 0.30:
        print(f"case {builder.name}: flag ratio outside 5-30%", flush=True)
        good = False
    return good


CASES = [case_workload, case_saturated, case_dr_cases, case_overflow, case_config_table,
         case_trig_reset, case_ring_reset, case_both_reset, case_random, case_scan_mode,
         case_out_of_order, case_lost_run3, case_lost_run7, case_lost_layers]

if __name__ == "__main__":
    sys.exit(main())
