# Blackcap-RMS reference model tests

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import blackcap_model as model  # noqa: E402
from blackcap_model import INNER, MIDDLE, OUTER  # noqa: E402


# stream helpers

def hit(layer, position, tag, segment=0, last=False, empty=False):
    word = (position | (segment << 12) | (tag << 16) | (int(last) << 22) | (int(empty) << 23))
    return (model.CMD_HIT << 60) | (layer << 56) | word


def layer_words(layer, tag, positions, segment=0):
    if not positions:
        return [hit(layer, 0, tag, empty=True)]
    words = [hit(layer, position, tag, segment) for position in positions[:-1]]
    words.append(hit(layer, positions[-1], tag, segment, last=True))
    return words


def event_words(tag, inner, middle, outer, segment=0):
    words = []
    for layer, positions in ((INNER, inner), (MIDDLE, middle), (OUTER, outer)):
        if positions is not None:
            words += layer_words(layer, tag, positions, segment)
    return words


def frame(write, table, address, data, done=False):
    command = (0x80 if done else 0) | (0x40 if write else 0) | (0x20 if table else 0)
    return (command << 48) | (address << 32) | data


def ring(frame_value, back_to_back=False):
    return (model.CMD_RING << 60) | (int(back_to_back) << 56) | frame_value


def barrier(idle=0):
    return (model.CMD_BARRIER << 60) | idle


def reset(which, delay=0):
    return (model.CMD_RESET << 60) | (which << 56) | delay


END = model.CMD_END << 60
SYNC = [hit(layer, 0, 63, empty=True) for layer in (INNER, MIDDLE, OUTER)] + [barrier()]
UNIT_FACTOR = 16384


def table_setup(entries):
    words = [ring(frame(True, True, address, value)) for address, value in entries.items()]
    return words + [barrier()]


def register_setup(values):
    words = [ring(frame(True, False, address, value)) for address, value in values.items()]
    return words + [barrier()]


def every_entry(value):
    return {address: value for address in range(model.TABLE_ENTRIES)}


def records_of(expected):
    return [word & ((1 << 40) - 1) for word in expected if word >> 56 == model.EXP_RECORD]


def frames_of(expected):
    return [(word >> 56, word & model.FRAME_MASK) for word in expected
            if word >> 56 in (model.EXP_FRAME, model.EXP_FRAME_UNCERTAIN)]


def run(words):
    expected, runner = model.run_words(words + [END])
    return expected, runner


def decoded(expected):
    return [model.decode_record(record) for record in records_of(expected)]


# rounding, ties away from zero

@pytest.mark.parametrize("product, rounded", [
    (16384, 1),
    (-16384, -1),
    (49152, 2),
    (-49152, -2),
    (16383, 0),
    (-16383, 0),
    (16385, 1),
    (-16385, -1),
    (0, 0),
    (2 ** 30, 32767),
    (-(2 ** 30), -32768),
])
def test_round_product(product, rounded):
    assert model.round_product(product) == rounded


# geometric scale truncates towards minus infinity

@pytest.mark.parametrize("corrected, curvature", [
    (1, 0),
    (-1, -1),
    (2, 1),
    (-2, -2),
    (100, 61),
    (-100, -62),
    (1024, 625),
    (-1024, -625),
    (32767, 19999),
    (-32768, -20000),
])
def test_scale_curvature(corrected, curvature):
    assert model.scale_curvature(corrected) == curvature


def test_csd_form_of_the_scale():
    for corrected in range(-32768, 32768, 97):
        csd = (corrected << 9) + (corrected << 7) - (corrected << 4) + corrected
        assert csd >> 10 == model.scale_curvature(corrected)


# whole triplet, worked by hand

def test_triplet_half_rounds_up():
    triplet = model.evaluate_triplet(0, 0, 1, UNIT_FACTOR, 0, 10, 0)
    assert (triplet.sagitta, triplet.residual, triplet.corrected) == (1, 1, 1)
    assert triplet.curvature == 0
    assert triplet.flag


def test_triplet_negative_half_rounds_down():
    triplet = model.evaluate_triplet(0, 0, 0, UNIT_FACTOR, 1, 10, 1)
    assert (triplet.residual, triplet.corrected, triplet.curvature) == (-1, -1, -1)
    assert triplet.flag


def test_triplet_offset_and_factor():
    # s = 100 + 260 - 2 * 150 = 60, r = 60 - (-4) = 64
    # q = 64 * 29491 = 1887424, c = (1887424 + 16384) >> 15 = 58
    # k = 58 * 625 >> 10 = 36250 >> 10 = 35
    triplet = model.evaluate_triplet(100, 150, 260, 29491, -4, 80, 35)
    assert (triplet.sagitta, triplet.residual, triplet.corrected, triplet.curvature) == \
        (60, 64, 58, 35)
    assert triplet.flag
    assert not model.evaluate_triplet(100, 150, 260, 29491, -4, 80, 36).flag


def test_triplet_negative_factor():
    # r = 64, q = 64 * -27853 = -1782592, c = (-1782592 + 16383) >> 15 = -54
    # k = -54 * 625 >> 10 = -33750 >> 10 = -33 (-32.96 truncated down)
    triplet = model.evaluate_triplet(100, 150, 260, -27853, -4, 80, 33)
    assert (triplet.corrected, triplet.curvature) == (-54, -33)
    assert triplet.flag


def test_residual_saturates_high():
    # s = 8190, r = 8190 + 32768 = 40958, limited to 32767
    # q = 32767 * 32767 = 1073676289, c = (q + 16384) >> 15 = 32766
    triplet = model.evaluate_triplet(4095, 0, 4095, 32767, -32768, 32767, 0)
    assert triplet.residual == 40958
    assert triplet.corrected == 32766
    assert triplet.curvature == 19998
    assert not triplet.in_window
    assert not triplet.flag


def test_residual_saturates_low():
    # s = -8190, r = -8190 - 32767 = -40957, limited to -32768
    # q = -32768 * 32767 = -1073709056, c = (q + 16383) >> 15 = -32767
    triplet = model.evaluate_triplet(0, 4095, 0, 32767, 32767, 32767, 0)
    assert triplet.residual == -40957
    assert triplet.corrected == -32767
    assert triplet.curvature == -20000


def test_corrected_saturates():
    # rs = -32768 and f = -32768 give q = 2^30 and c = 32768, limited to 32767
    triplet = model.evaluate_triplet(0, 4095, 0, -32768, 24578, 32767, 0)
    assert triplet.residual == -32768
    assert triplet.corrected == 32767
    assert triplet.curvature == 19999
    assert not triplet.in_window


@pytest.mark.parametrize("residual, inside", [(50, True), (51, False), (-50, True),
                                              (-51, False), (0, True)])
def test_window_edges(residual, inside):
    triplet = model.evaluate_triplet(0, 0, residual, UNIT_FACTOR, 0, 50, 0)
    assert triplet.in_window == inside
    assert triplet.flag == inside


def test_window_zero_and_threshold_zero():
    assert model.evaluate_triplet(0, 0, 0, 0, 0, 0, 0).flag
    assert not model.evaluate_triplet(0, 0, 1, 0, 0, 0, 0).flag


def test_threshold_edge():
    # r = 100: q = 3276700, c = 100, k = 62500 >> 10 = 61
    assert model.evaluate_triplet(0, 0, 100, 32767, 0, 200, 61).flag
    assert not model.evaluate_triplet(0, 0, 100, 32767, 0, 200, 62).flag
    # r = -100: c = -100, k = -62, so |k| = 62 flags
    assert model.evaluate_triplet(100, 100, 0, 32767, 0, 200, 62).flag
    assert not model.evaluate_triplet(100, 100, 0, 32767, 0, 200, 63).flag


# pairs

def test_pair_window_edges():
    inner = [1000]
    middle = [989, 990, 1100, 1101]
    pairs, total = model.find_pairs(inner, middle, -10, 100)
    assert pairs == [(0, 1), (0, 2)]
    assert total == 2


def test_pair_window_with_negative_bounds():
    pairs, total = model.find_pairs([500, 510, 520], [480, 495], -30, -5)
    # d for middle 480: -20, -30, -40; for 495: -5, -15, -25
    assert pairs == [(0, 0), (1, 0), (0, 1), (1, 1), (2, 1)]
    assert total == 5


def test_pair_order_under_overflow():
    inner = list(range(1000, 1012))
    middle = list(range(1020, 1032))
    pairs, total = model.find_pairs(inner, middle, 0, 127)
    assert total == 144
    assert len(pairs) == 128
    assert pairs == [(i, m) for m in range(12) for i in range(12)][:128]
    assert pairs[-1] == (7, 10)
    dropped = [(i, m) for m in range(12) for i in range(12)][128:]
    assert dropped[0] == (8, 10)
    assert all(pair not in pairs for pair in dropped)


def test_empty_window():
    assert model.find_pairs([10, 20], [30, 40], 50, 10) == ([], 0)


# seed geometry

def test_seed_geometry():
    config = model.Config(pair_lo=-10, pair_hi=300, ext_offset=-5, bend_shift=3)
    seed = model.seed_geometry(1000, 1100, 7, config)
    # d = 100, b = 110 >> 3 = 13, p = 1100 + 100 - 5 = 1195, bin 9
    assert (seed.bend_bin, seed.predicted, seed.outer_bin, seed.table_address) == \
        (13, 1195, 9, (13 << 4) | 7)


def test_seed_limits():
    config = model.Config(pair_lo=-4096, pair_hi=4095, ext_offset=127, bend_shift=0)
    high = model.seed_geometry(0, 4095, 15, config)
    assert (high.bend_bin, high.predicted, high.outer_bin) == (31, 4095, 31)
    config.ext_offset = -128
    low = model.seed_geometry(4095, 0, 0, config)
    # d = -4095, d - PAIR_LO = 1
    assert (low.bend_bin, low.predicted, low.outer_bin) == (1, 0, 0)


# reduction

def seed(pos_inner, pos_middle, outer_bin, factor=UNIT_FACTOR, offset=0):
    value = model.Seed(pos_inner, pos_middle, 0, 0, outer_bin, 0)
    value.factor = factor
    value.offset = offset
    return value


def test_best_ties_go_to_earlier_seed():
    config = model.Config(sag_window=2000, curv_threshold=1)
    # seed A: s = 1024, c = 1024, k = 625; seed B: s = -1024, c = -1024, k = -625
    rows = {8: [1024]}
    seed_a = seed(0, 0, 8, factor=32767)
    seed_b = seed(0, 1024, 8, factor=32767)
    result = model.reduce_seeds([seed_a, seed_b], rows, config)
    assert (result.count, result.best) == (2, 625)
    result = model.reduce_seeds([seed_b, seed_a], rows, config)
    assert (result.count, result.best) == (2, -625)


def test_best_ties_go_to_lower_slot():
    config = model.Config(sag_window=100, curv_threshold=1)
    # offset 10: hit 12 gives r = 2, c = 2, k = 1; hit 9 gives r = -1, c = -1, k = -1
    row_seed = seed(0, 0, 0, factor=32767, offset=10)
    result = model.reduce_seeds([row_seed], {0: [12, 9]}, config)
    assert (result.count, result.best) == (2, 1)
    result = model.reduce_seeds([row_seed], {0: [9, 12]}, config)
    assert (result.count, result.best) == (2, -1)


def test_flag_needs_a_hit_in_the_row():
    config = model.Config(sag_window=100, curv_threshold=0)
    result = model.reduce_seeds([seed(0, 0, 3)], {2: [300]}, config)
    assert (result.any_flag, result.count, result.triplets) == (False, 0, 0)


def test_record_fields():
    record = model.make_record(45, True, 1024, -20000, 0x21)
    assert model.decode_record(record) == {"tag": 45, "any_flag": 1, "count": 1024,
                                           "best": -20000, "status": 0x21}
    assert record >> 40 == 0


# block level

BASIC_TABLE = every_entry(UNIT_FACTOR)


def test_first_word_after_reset_is_discarded():
    words = [hit(INNER, 5, 1), hit(INNER, 6, 1, last=True)]
    words += [hit(MIDDLE, 0, 1, empty=True), hit(OUTER, 0, 1, empty=True)]
    words += event_words(2, [], [], [])
    words += [barrier()]
    expected, _ = run(words)
    assert [record["tag"] for record in decoded(expected)] == [2]


def test_dr1_empty_inner_events():
    words = SYNC + table_setup(BASIC_TABLE)
    for tag in range(10):
        words += event_words(tag, [], [100, 200], [150, 300])
    words += event_words(10, [100], [150], [200])
    words += [barrier()]
    expected, runner = run(words)
    records = decoded(expected)
    assert [record["tag"] for record in records] == list(range(11))
    assert all(record["status"] == 0 and record["count"] == 0 for record in records[:10])
    assert runner.summary.events == 11


def test_dr1_full_event_then_empty_event():
    config = register_setup({model.REG_PAIR_HI: 127, model.REG_BEND_SHIFT: 4,
                             model.REG_SAG_WINDOW: 200, model.REG_CURV_THRESHOLD: 20})
    # s lies in 54 to 98, so k = 0.75 * s * 0.61 is 24 or more
    words = SYNC + table_setup(every_entry(24576)) + config
    words += event_words(0, list(range(1040, 1048)), list(range(1048, 1064)),
                         list(range(1140, 1148)))
    words += event_words(1, list(range(3000, 3010)), list(range(100, 110)), [500])
    words += [barrier()]
    expected, _ = run(words)
    first, second = decoded(expected)
    assert first["count"] == 1024
    assert first["status"] == 0
    assert second == {"tag": 1, "any_flag": 0, "count": 0, "best": 0, "status": 0}


def dr5_words(lost_layer):
    words = SYNC + table_setup(BASIC_TABLE)
    for tag in range(5):
        hits = [[100, 200], [150, 260], [210, 330]]
        if tag == 2:
            hits[lost_layer] = None
        words += event_words(tag, *hits)
    return words + [barrier()]


@pytest.mark.parametrize("lost_layer", [INNER, MIDDLE, OUTER])
def test_dr5_one_event_lost(lost_layer):
    expected, runner = run(dr5_words(lost_layer))
    records = decoded(expected)
    assert [record["tag"] for record in records] == [0, 1, 2, 3, 4]
    assert records[2] == {"tag": 2, "any_flag": 0, "count": 0, "best": 0,
                          "status": model.STATUS_MISMATCH}
    assert all(not record["status"] for index, record in enumerate(records) if index != 2)
    latency = [(word >> 40) & 0xFFFF for word in expected if word >> 56 == model.EXP_RECORD]
    assert latency[2] == model.NO_LATENCY
    assert runner.block.counters[model.REG_MISMATCHES] == 1


def test_dr5_retired_record_carries_removed_overflow():
    words = SYNC + table_setup(BASIC_TABLE)
    words += event_words(0, list(range(0, 4000, 60)), None,
                         [1000 + step for step in range(9)])
    words += event_words(1, [100], [150], [200])
    words += [barrier()]
    expected, _ = run(words)
    retired, started = decoded(expected)
    assert retired["tag"] == 0
    assert retired["status"] == (model.STATUS_MISMATCH | model.STATUS_INNER_OVERFLOW
                                 | model.STATUS_ROW_OVERFLOW)
    assert started["tag"] == 1 and started["status"] == 0


def test_oldest_tag_spread_round_the_circle():
    block = model.Block()
    block.table = [UNIT_FACTOR] * model.TABLE_ENTRIES
    block.discarding = [False, False, False]
    for layer, tag in ((INNER, 0), (MIDDLE, 21), (OUTER, 42)):
        word = (tag << 16) | model.WORD_EMPTY
        results = block.accept(layer, word, 0)
    assert [model.decode_record(result.record)["tag"] for result in results] == [0]
    assert [len(queue) for queue in block.queues] == [0, 1, 1]
    results = block.accept(INNER, (21 << 16) | model.WORD_EMPTY, 0)
    assert [model.decode_record(result.record)["tag"] for result in results] == [21]
    assert [len(queue) for queue in block.queues] == [0, 0, 1]


def test_tag_age():
    assert model.is_older(63, 0)
    assert model.is_older(0, 32)
    assert not model.is_older(0, 33)
    assert not model.is_older(5, 5)


def test_dr2_stale_rows_are_not_evaluated():
    config = register_setup({model.REG_PAIR_HI: 127, model.REG_BEND_SHIFT: 4,
                             model.REG_SAG_WINDOW: 200, model.REG_CURV_THRESHOLD: 20})
    words = SYNC + table_setup(BASIC_TABLE) + config
    inner = [1200, 1400]
    middle = [1240, 1470]
    words += event_words(3, inner, middle, [1285, 1340, 1350, 1360, 1370, 1600, 1610])
    for tag in range(4, 11):
        words += event_words(tag, [10], [20], [30])
    words += event_words(11, inner, middle, [1290])
    words += [barrier()]
    expected, _ = run(words)
    records = decoded(expected)
    assert records[0]["tag"] == 3 and records[0]["count"] > 0
    assert records[-1] == {"tag": 11, "any_flag": 0, "count": 0, "best": 0, "status": 0}


def test_dr13_last_word_beyond_the_limit():
    inner = list(range(0, 64 * 60, 60))
    words = SYNC + table_setup(BASIC_TABLE)
    words += [hit(INNER, position, 0) for position in inner]
    words += [hit(INNER, 3900, 0, last=True)]
    words += layer_words(MIDDLE, 0, [3905]) + layer_words(OUTER, 0, [3910])
    words += event_words(1, [100], [150], [200])
    words += [barrier()]
    expected, runner = run(words)
    first, second = decoded(expected)
    assert first["status"] == model.STATUS_INNER_OVERFLOW
    # inner 3660, 3720 and 3780 pair with middle 3905; the dropped 3900 would be a fourth
    assert runner.results[0].total_pairs == 3
    assert second["tag"] == 1 and second["status"] == 0


def test_row_overflow_counts_towards_hit_limit():
    block = model.Block()
    event = model.LayerEvent(0)
    for position in range(10):
        block._add_hit(OUTER, event, 1000 + position)
    assert event.rows[1000 >> 7] == list(range(1000, 1008))
    assert event.row_overflow
    assert event.hit_count == 10


def test_outer_slots_follow_arrival_order():
    block = model.Block()
    event = model.LayerEvent(0)
    for position in (300, 130, 200, 4000):
        block._add_hit(OUTER, event, position)
    assert event.rows == {2: [300], 1: [130, 200], 31: [4000]}


# registers and ring

def test_register_reads_and_writes():
    words = [ring(frame(False, False, model.REG_ID, 0)),
             ring(frame(True, False, model.REG_ID, 5)),
             ring(frame(False, False, model.REG_ID, 0)),
             ring(frame(True, False, model.REG_PAIR_LO, 0xFFFFFFFF)),
             ring(frame(False, False, model.REG_PAIR_LO, 0)),
             ring(frame(True, False, model.REG_EXT_OFFSET, 0x1FF)),
             ring(frame(False, False, model.REG_EXT_OFFSET, 0)),
             ring(frame(False, False, model.REG_CURV_THRESHOLD, 0)),
             ring(frame(True, False, 0x07, 0x1234)),
             ring(frame(False, False, 0x07, 0)),
             barrier()]
    expected, runner = run(words)
    data = [value & 0xFFFFFFFF for _, value in frames_of(expected)]
    assert data == [model.ID_VALUE, 5, model.ID_VALUE, 0xFFFFFFFF, 0x1FFF, 0x1FF, 0xFF, 2048,
                    0x1234, 0]
    assert runner.block.config().pair_lo == -1
    assert runner.block.config().ext_offset == -1
    assert all(value >> 48 & model.FRAME_DONE for _, value in frames_of(expected))


def test_done_frame_and_pass_buffer():
    sent = frame(True, False, model.REG_PAIR_HI, 7, done=True)
    passed = frame(True, False, model.REG_PAIR_HI, 9)
    words = [ring(sent), ring(frame(False, False, model.REG_ID, 0)), ring(passed, True),
             ring(frame(False, False, model.REG_PAIR_HI, 0)), barrier()]
    expected, _ = run(words)
    returned = [value for _, value in frames_of(expected)]
    assert returned[0] == sent
    assert returned[2] == passed
    assert returned[3] & 0xFFFFFFFF == 255


def test_counters_count_and_clear():
    words = SYNC + table_setup(BASIC_TABLE)
    words += event_words(0, [100], [150], [200])
    words += event_words(1, list(range(0, 4000, 60)), [150], [1000 + step for step in range(9)])
    words += event_words(2, [100], None, [200])
    words += event_words(3, [100], [150], [200])
    words += [barrier()]
    words += [ring(frame(False, False, address, 0)) for address in model.COUNTER_REGISTERS]
    words += [ring(frame(True, False, model.REG_EVENTS, 99)),
              ring(frame(False, False, model.REG_EVENTS, 0)), barrier()]
    expected, _ = run(words)
    data = [value & 0xFFFFFFFF for _, value in frames_of(expected)][-7:]
    assert data == [4, 0x000001, 1, 0, 1, 99, 0]


def test_counters_saturate_and_wrap():
    block = model.Block()
    overflow = model.make_record(0, False, 0, 0, model.STATUS_INNER_OVERFLOW)
    for _ in range(300):
        block.count_record(overflow)
    assert block.counters[model.REG_HIT_OVERFLOWS] == 0xFF
    block.counters[model.REG_EVENTS] = 0xFFFF
    block.count_record(overflow)
    assert block.counters[model.REG_EVENTS] == 0


def test_table_keeps_contents_through_reset():
    words = [ring(frame(True, True, 300, 0xCAFE0001)), ring(frame(True, False, 0x06, 77)),
             barrier(), reset(model.RESET_TRIG), barrier(),
             ring(frame(False, True, 300, 0)), ring(frame(False, False, 0x06, 0)), barrier()]
    expected, _ = run(words)
    data = [value & 0xFFFFFFFF for kind, value in frames_of(expected)]
    assert data[-2:] == [0xCAFE0001, 2048]


# runner rules

def test_reset_discards_up_to_first_closing_word():
    words = SYNC + table_setup(BASIC_TABLE)
    words += event_words(0, [100], [150], [200])[:2]
    words += [reset(model.RESET_TRIG)]
    words += [hit(INNER, 120, 0), hit(INNER, 130, 0, last=True)]
    words += event_words(1, [], [], [])
    words += event_words(2, [100], [150], [200])
    words += [barrier()]
    expected, _ = run(words)
    assert [word >> 56 for word in expected].count(model.EXP_RESET) == 1
    records = decoded(expected)
    assert [record["tag"] for record in records] == [1, 2]
    assert records[0]["status"] == model.STATUS_MISMATCH


def test_frame_racing_hits_is_refused():
    words = SYNC + [hit(INNER, 5, 0), ring(frame(True, False, model.REG_PAIR_LO, 3))]
    with pytest.raises(model.ModelError):
        run(words)


def test_hits_racing_a_write_are_refused():
    words = SYNC + [ring(frame(True, False, model.REG_PAIR_LO, 3)), hit(INNER, 5, 0)]
    with pytest.raises(model.ModelError):
        run(words)


def test_unwritten_table_entry_is_refused():
    words = SYNC + event_words(0, [100], [150], [200]) + [barrier()]
    with pytest.raises(model.ModelError):
        run(words)


def test_state_change_cut_by_reset_is_refused():
    words = [ring(frame(True, False, model.REG_CURV_THRESHOLD, 5)), reset(model.RESET_RING)]
    with pytest.raises(model.ModelError):
        run(words)


def test_frame_in_flight_at_reset_is_uncertain():
    words = [ring(frame(False, False, model.REG_ID, 0)), reset(model.RESET_TRIG),
             ring(frame(False, False, model.REG_ID, 0)), barrier(),
             ring(frame(False, False, model.REG_ID, 0)), barrier()]
    expected, _ = run(words)
    kinds = [kind for kind, _ in frames_of(expected)]
    assert kinds == [model.EXP_FRAME_UNCERTAIN, model.EXP_FRAME_UNCERTAIN, model.EXP_FRAME]


def test_slot_wait_that_cannot_end_is_refused():
    words = SYNC + table_setup(BASIC_TABLE)
    for tag in range(9):
        words += layer_words(OUTER, tag, [100])
    words += [barrier()]
    with pytest.raises(model.ModelError):
        run(words)


# command-line entry

def test_command_line(tmp_path):
    words = SYNC + table_setup(BASIC_TABLE) + event_words(0, [100], [150], [200])
    words += [barrier(), END]
    command_path = tmp_path / "small.cmd"
    model.write_words(str(command_path), words, {0: ["a comment line"]})
    assert model.main([str(command_path)]) == 0
    expected = model.read_words(str(tmp_path / "small.exp"))
    assert expected == model.run_words(words)[0]
    assert expected[-1] == model.EXP_END << 56


def test_retired_pair_overflow_is_refused():
    words = SYNC + table_setup(BASIC_TABLE)
    words += event_words(0, list(range(1000, 1012)), list(range(1020, 1032)), None)
    words += event_words(1, [100], [150], [200])
    words += [barrier()]
    with pytest.raises(model.ModelError):
        run(words)
