"""Self-checks of the reference model against values worked out by hand from the specification."""

from dfe import (ACC_BITS, Control, StreamModel, decide, equalize_subblock, error_value, noise_shift,
                 pack_row, round_tap, saturate, soft_value, unpack_row)
from feeder import InputSide
from make_cases import saturate as saturate_case

ACC_UNIT = 1 << 22


def test_rounding_half_away_from_zero():
    assert round_tap(ACC_UNIT // 2 - 1) == 0
    assert round_tap(ACC_UNIT // 2) == 1
    assert round_tap(-ACC_UNIT // 2) == -1
    assert round_tap(-ACC_UNIT // 2 + 1) == 0
    assert round_tap(5 * ACC_UNIT // 2) == 3
    assert round_tap(-5 * ACC_UNIT // 2) == -3
    assert round_tap(1 << 26) == 16


def test_tap_and_accumulator_saturation():
    assert round_tap(63 * ACC_UNIT // 2) == 31
    assert round_tap((1 << 27) - 1) == 31
    assert round_tap(-(1 << 27)) == -32
    assert round_tap(-63 * ACC_UNIT // 2) == -32
    assert saturate((1 << 27) + 5, ACC_BITS) == (1 << 27) - 1
    assert saturate(-(1 << 27) - 5, ACC_BITS) == -(1 << 27)


def test_soft_and_error_truncate_then_saturate():
    assert soft_value(31) == 0
    assert soft_value(-1) == -1
    assert soft_value(-33) == -2
    assert soft_value(511) == 15
    assert soft_value(512) == 15
    assert soft_value(-512) == -16
    assert soft_value(-1000) == -16
    assert error_value(127, 8) == -1
    assert error_value(-3, -8) == 62
    assert error_value(1000, 24) == 127
    assert error_value(-1000, -24) == -128


def test_decision_ties_go_up():
    assert decide(256) == 24
    assert decide(255) == 8
    assert decide(0) == 8
    assert decide(-1) == -8
    assert decide(-256) == -8
    assert decide(-257) == -24


def test_noise_shift_boundaries():
    assert noise_shift(0, 0) == 0
    assert noise_shift(200, 100) == 0
    assert noise_shift(201, 100) == 1
    assert noise_shift(400, 100) == 1
    assert noise_shift(800, 100) == 2
    assert noise_shift(801, 100) == 3
    assert noise_shift(1, 0) == 3


def test_row_packing():
    symbols = [(s - 8, -s, 31 - s, -32 + s) for s in range(16)]
    value = pack_row(symbols)
    assert value & 0x3F == 0x38
    assert (value >> 6) & 0x3F == 0
    assert value >> 378 == 0x2F
    assert unpack_row(value) == symbols


def test_two_feedforward_taps_ignore_lookahead():
    taps = [0] * 64
    taps[0] = 16
    taps[16] = 16
    symbols = [(1, 0, 0, 0), (2, 0, 0, 0), (3, 0, 0, 0)]
    assert equalize_subblock(taps, symbols, 3)[0][0][0] == 16 * (2 + 1)
    assert equalize_subblock(taps, symbols, 2)[0][0][0] == 16 * 1


def test_feedback_state_is_zero_at_each_subblock_start():
    # Feedback diagonal of -0.25 from frame 10 on. Chain 0 ends sub-block 72 on a decision of +24,
    # and the warm-up row of sub-block 80 on the same chain starts with (2, 2, 2, 2). The first
    # warm-up symbol must see no feedback: z = 32 gives +8, where a kept +24 would give -64 and -8.
    rows = [[(0, 0, 0, 0)] * 16 for _ in range(15 * 81 + 2)]
    rows[15 * 72 + 14][15] = (24, 24, 24, 24)
    rows[15 * 80 - 1][0] = (2, 2, 2, 2)
    rows[15 * 80 - 1][1] = (2, 2, 2, 2)
    writes = [(48 + 5 * output, -4 * ACC_UNIT) for output in range(4)]
    model = StreamModel(rows, Control(0, 8, 4), accumulator_writes=writes)
    assert model.subblock_sets[80] == 1
    assert model.tap_sets[1][48:53] == [-4, 0, 0, 0, 0]
    assert model.subblock_results[72][255][1] == (24, 24, 24, 24)
    first, second = model.subblock_results[80][0:2]
    assert first == ((32,) * 4, (8,) * 4, (1,) * 4, (-48,) * 4)
    assert second == ((0,) * 4, (8,) * 4, (0,) * 4, (-64,) * 4)


def test_first_update_of_saturate_case():
    # Every sampled centre symbol is +-2 under the unit centre taps, so e = (32 - 128) >> 1 = -48
    # against x = 2 in each of eight samples: g = -768 and the accumulator gains 768 * 2^15.
    case = saturate_case()
    update = StreamModel(case.rows, case.control).updates[0]
    assert update.accumulators[16] == (1 << 26) + 768 * (1 << 15)
    assert update.taps[16] == 22


def late_row_run(row_one_edge):
    valid = [0] * (row_one_edge + 1)
    valid[200] = 1
    valid[row_one_edge] = 1
    return InputSide(valid, 1)


def test_one_late_row_stalls_exactly_one_cycle():
    # Row 0 sampled at edge 200 is counted at edge 201, so the engine starts in cycle 202 at
    # engine time -4. Row 1 is read in slot 1 of chain 0 at engine time 32, cycle 238, and must
    # be sampled by edge 235. Sampled at edge 236 it stalls cycle 238 alone.
    on_time = late_row_run(235)
    assert on_time.start_edge == 201
    assert on_time.engine_times[202] == -4
    assert on_time.read_cycles[0] == [222]
    assert on_time.read_cycles[1] == [238]
    assert on_time.stalls_after(on_time.final_stall_cycle) == 0

    late = late_row_run(236)
    assert late.enable[238] is False
    assert late.read_cycles[1] == [239]
    assert late.stall_cycles()[0] == 238
    assert late.stalls_after(late.final_stall_cycle) == 1


def test_full_buffer_drops_rows():
    # Rows on every edge from 200 with START_ROWS 21: the engine starts at edge 221, reads
    # rows 0 to 5 by edge 323 and runs row 6's own slot in cycle 338. W reaches 134 at edge 334
    # while O is 6, so the rows sampled at edges 334 to 337 are dropped. The one sampled at edge
    # 338 is taken at W - O = 128, because O moves to 7 at the edge that writes it, and the
    # next one is dropped again.
    side = InputSide([0] * 200 + [1] * 150, 21)
    assert side.start_edge == 221
    assert side.occupancy[333] == 127
    assert side.occupancy[334] == 128
    assert side.read_cycles[6] == [338]
    assert side.dropped_edges[:5] == [334, 335, 336, 337, 339]
    assert side.accepted_edges[133:135] == [333, 338]
    assert max(side.occupancy) == 128
