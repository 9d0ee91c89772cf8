#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import argparse
import bisect
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from dfe import (ACC_BITS, CENTRE_DIAGONAL, CHAINS, COMPONENTS, FRAME_CYCLES, HISTORY_DEPTH,
                 ROWS_PER_SUBBLOCK, SYMBOLS_PER_ROW, TAPS, Control, StreamModel, commit_time, decide,
                 error_value, noise_shift, pack_row, pack_tap_set, sample_subblock,
                 saturate as saturate_value, subblock_start, tap_set_words, to_unsigned)
from feeder import FIRST_ENGINE_TIME, PRESENT_EDGES, READY_EDGE, InputSide, last_read_time, slot_at

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROW_MARGIN = 48
TAIL_CYCLES = 128
STEADY_CYCLES = 640
NO_VALUE = 0xFFFFFFFF
ACC_UNIT = 1 << 22
FIRST_ROW_EDGE = READY_EDGE + 7


# channel

def round_ratio(value, divisor):
    magnitude = (abs(value) + divisor // 2) // divisor
    return magnitude if value >= 0 else -magnitude


@dataclass
class Channel:
    """Dual-polarization channel in real form, in 1/64 of an input step. The noise on each
    component is the sum of four uniform draws within its spread."""

    levels: tuple
    main: tuple = ((64, 3, 5, -2), (-3, 64, 2, 5), (4, -1, 64, 3), (1, 4, -3, 64))
    post: tuple = ((8, 3, 3, 0), (-3, 8, 0, 3), (2, 0, 12, 2), (0, 2, -2, 12))
    noise: tuple = (22, 22, 52, 52)

    def symbols(self, rng, count):
        previous = (0, 0, 0, 0)
        result = []
        for _ in range(count):
            current = tuple(rng.choice(self.levels) for _ in range(4))
            samples = []
            for output in range(4):
                total = sum(self.main[output][i] * current[i] + self.post[output][i] * previous[i]
                            for i in range(4))
                spread = self.noise[output]
                total += sum(rng.randint(-spread, spread) for _ in range(4))
                samples.append(max(-32, min(31, round_ratio(total, 64))))
            result.append(tuple(samples))
            previous = current
        return result

    def rows(self, rng, count):
        symbols = self.symbols(rng, SYMBOLS_PER_ROW * count)
        return [symbols[SYMBOLS_PER_ROW * row:SYMBOLS_PER_ROW * (row + 1)] for row in range(count)]


SIXTEEN_QAM = (-21, -7, 7, 21)
NO_ISI = ((0, 0, 0, 0),) * 4


# input patterns

def nominal_edges(start_edge, count):
    edges = []
    step = 0
    while len(edges) < count:
        if (step + 1) * 15 // 32 > step * 15 // 32:
            edges.append(start_edge + step)
        step += 1
    return edges


def in_order(edges):
    result = []
    for edge in edges:
        result.append(max(edge, result[-1] + 1) if result else edge)
    return result


def valid_list(edges):
    valid = [0] * (edges[-1] + 1)
    for edge in edges:
        valid[edge] = 1
    return valid


# case runs

@dataclass
class Case:
    name: str
    description: str
    seed: int
    control: Control
    edges: list
    rows: list
    accumulator_writes: tuple = ()
    check: object = None
    accumulators: bool = False
    trace: bool = False
    short_idle: bool = False
    gap_list: bool = False
    planned_gaps: list = None
    occupancy: bool = False


@dataclass
class Result:
    side: InputSide
    model: StreamModel
    registers: dict
    meta: list
    compare: int
    stalls_before_end: int
    window: tuple
    accumulators: list = None
    trace: list = None
    gaps: list = None
    occupancy: list = None


def certain_rows(engine_time, rows_in, extra):
    count = 0
    while count < rows_in and last_read_time(count) + SYMBOLS_PER_ROW + extra <= engine_time:
        count += 1
    return count


def throughput_window(side):
    """Longest run of whole frames in which the engine has been running without a stall for a while."""
    stops = [cycle for cycle in side.stall_cycles() if cycle < side.final_stall_cycle]
    earliest = side.start_edge + 1 + 2 * FRAME_CYCLES
    best = (0, 0)
    for begin, end in zip([side.start_edge] + stops, stops + [side.final_stall_cycle]):
        start = max(earliest, begin + 1 + STEADY_CYCLES)
        length = (end - start) // FRAME_CYCLES * FRAME_CYCLES
        if length > best[1]:
            best = (start, length)
    return best


def final_accumulators(model, engine_time):
    """Accumulators after every pass that started before engine_time. A pass runs to its end
    even when the engine stalls."""
    passes = 0
    while FRAME_CYCLES * (8 * passes + 9) < engine_time:
        passes += 1
    if len(model.updates) > passes:
        raise ValueError("model has more updates than the engine starts passes")
    while len(model.updates) < passes:
        if not model.update(len(model.updates)):
            raise ValueError("samples missing for pass %d" % len(model.updates))
    return list(model.updates[-1].accumulators) if passes else list(model.accumulators)


def energy_trace(model, engine_time):
    """E_X and E_Y as they stand from phase 0 to phase 200 of every frame that the engine reaches.
    Sample k is written at phase 201 of frame k + 1, so frame F holds samples 0 to F - 2."""
    trace = []
    frame = 0
    while FRAME_CYCLES * frame + 200 < engine_time:
        written = max(0, frame - 1)
        if written > len(model.samples):
            raise ValueError("model has no sample %d" % (written - 1))
        trace.append(model.energies(written))
        frame += 1
    return trace


def unsafe_end(side):
    """The engine stops next to a history write or a commit, where the final registers would
    depend on pipeline details that the specification leaves open."""
    return 188 <= side.final_engine_time % FRAME_CYCLES <= 252


def run(case, ff_taps):
    side = InputSide(valid_list(case.edges), case.control.start_threshold)
    while unsafe_end(side):
        case.edges = case.edges[:-1]
        case.rows = case.rows[:-1]
        side = InputSide(valid_list(case.edges), case.control.start_threshold)
    presented = dict(zip(case.edges, case.rows))
    accepted = [presented[edge] for edge in side.accepted_edges]
    model = StreamModel(accepted, case.control, ff_taps, case.accumulator_writes)
    lines = case.edges[-1] + 1
    engine_time = side.final_engine_time
    registers = model.registers_at(engine_time)
    compare = certain_rows(engine_time, side.rows_in, ROW_MARGIN)
    possible = certain_rows(engine_time, side.rows_in, 1)
    if compare > len(model.soft_rows):
        raise ValueError("%s: model has fewer rows than the engine completes" % case.name)
    tail = max(0, side.final_stall_cycle - (lines - 1)) + TAIL_CYCLES
    read_edge = lines - 1 + tail
    window = throughput_window(side)

    meta = [
        case.control.word,
        lines,
        compare,
        int(side.overflow),
        side.stalls_after(read_edge),
        registers["tap_updates"],
        side.rows_in,
        tail,
        ff_taps,
        registers["noise_x"],
        registers["noise_y"],
    ]
    meta += tap_set_words(registers["tap_set"])
    meta += [
        side.start_edge,
        side.final_stall_cycle,
        side.stalls_after(side.final_stall_cycle),
        side.occupancy_after(read_edge),
        possible,
        window[0],
        window[1],
        window[1] * 120 // FRAME_CYCLES,
    ]
    if case.accumulator_writes:
        meta += [len(case.accumulator_writes), side.cycle_at_engine_time(9 * FRAME_CYCLES)]
        for index, value in case.accumulator_writes:
            meta += [index, value & 0xFFFFFFFF]
    else:
        meta += [0, 0]
    result = Result(side, model, registers, meta, compare, side.stalls_after(side.final_stall_cycle), window)
    if case.accumulators:
        result.accumulators = final_accumulators(model, engine_time)
    if case.trace:
        result.trace = energy_trace(model, engine_time)
    if case.gap_list:
        result.gaps = enable_gaps_of(side)
    if case.occupancy:
        result.occupancy = [side.occupancy_after(edge) for edge in range(read_edge + 1)]
    if case.check:
        case.check(case, result)
    return result


def write_case(case, result, directory):
    rng = random.Random(case.seed + 1)
    presented = dict(zip(case.edges, case.rows))
    lines = []
    for edge in range(case.edges[-1] + 1):
        if edge in presented:
            lines.append("1%096x" % pack_row(presented[edge]))
        elif case.short_idle:
            lines.append("0")
        else:
            lines.append("0%096x" % rng.getrandbits(384))
    (directory / (case.name + "_in.hex")).write_text("\n".join(lines) + "\n")
    rows = result.model.soft_rows[:result.compare]
    (directory / (case.name + "_out.hex")).write_text("".join("%080x\n" % row for row in rows))
    (directory / (case.name + "_meta.hex")).write_text("".join("%08x\n" % word for word in result.meta))
    sets = "".join("%096x\n" % pack_tap_set(taps) for taps in result.registers["committed_sets"])
    (directory / (case.name + "_taps.hex")).write_text(sets)
    if result.accumulators is not None:
        words = "".join("%07x\n" % to_unsigned(value, ACC_BITS) for value in result.accumulators)
        (directory / (case.name + "_acc.hex")).write_text(words)
    if result.trace is not None:
        words = "".join("%06x%06x\n" % energies for energies in result.trace)
        (directory / (case.name + "_noise.hex")).write_text(words)
    if result.gaps is not None:
        words = "%08x%08x\n" % (case.seed, len(result.gaps))
        words += "".join("%08x%08x\n" % (cycle, length) for cycle, length, _ in result.gaps)
        (directory / (case.name + "_gaps.hex")).write_text(words)
    if result.occupancy is not None:
        words = "".join("%02x\n" % occupancy for occupancy in result.occupancy)
        (directory / (case.name + "_occupancy.hex")).write_text(words)


# checks

def expect(condition, case, text):
    if not condition:
        raise AssertionError("%s: %s" % (case.name, text))


def check_steady(case, result):
    expect(not result.side.overflow, case, "rows dropped")
    expect(result.stalls_before_end == 0, case, "engine stalled")
    expect(result.window[1] >= 8 * FRAME_CYCLES, case, "no throughput window")


def check_gaps(case, result):
    expect(not result.side.overflow, case, "rows dropped")
    expect(result.stalls_before_end > 1000, case, "too few stalls")
    rich = [subblock for subblock, index in enumerate(result.model.subblock_sets) if index > 0]
    expect(len(rich) >= 32, case, "too few sub-blocks with the written taps")


def check_late(lateness):
    def check(case, result):
        expect(result.stalls_before_end == lateness, case, "expected %d stalls" % lateness)
    return check


def check_overflow(dropped):
    def check(case, result):
        expect(len(result.side.dropped_edges) == dropped, case, "expected %d dropped rows" % dropped)
        expect(max(result.side.occupancy) == 128, case, "occupancy does not reach 128")
        expect(result.stalls_before_end == 0, case, "engine stalled")
    return check


def check_frame0(case, result):
    expect(result.stalls_before_end == 0, case, "engine stalled")
    expect(not result.side.overflow, case, "rows dropped")


def check_frame0_late(lateness):
    def check(case, result):
        expect(not result.side.overflow, case, "rows dropped")
        expect(result.stalls_before_end == lateness, case, "expected %d stalls" % lateness)
        for cycle in result.side.stall_cycles():
            if cycle < result.side.final_stall_cycle:
                subblock, slot, _ = slot_at(result.side.engine_times[cycle])
                expect(slot == 0 and subblock < CHAINS, case, "stall at a slot other than a first warm-up")
    return check


def pass_accumulators(accumulators, samples, shift_x, shift_y, step_shift):
    shifts = (shift_x, shift_x, shift_y, shift_y)
    result = list(accumulators)
    for tap in range(TAPS):
        output = (tap // 4) % COMPONENTS
        gradient = sum((sample.errors[output] >> shifts[output]) * sample.regressor(tap)
                       for sample in samples)
        result[tap] = saturate_value(result[tap] - (gradient << step_shift), ACC_BITS)
    return result


def check_noise(case, result):
    expect(result.stalls_before_end == 0, case, "engine stalled")
    model = result.model
    written = list(model.initial_taps)
    for index, tap in NOISE_CROSS:
        written[index] = tap
    expect(all(taps == written for taps in model.tap_sets[1:]), case, "taps moved")
    updates = model.updates
    expect(len(updates) >= 1 + 2 * len(NOISE_THRESHOLDS), case, "too few updates")
    for position, (own, factor) in enumerate(NOISE_THRESHOLDS):
        others = []
        for offset, update in ((1, updates[1 + 2 * position]), (0, updates[2 + 2 * position])):
            energies = {"X": update.energy_x, "Y": update.energy_y}
            other = energies["Y" if own == "X" else "X"]
            others.append(other)
            expect(energies[own] == factor * other + offset, case,
                   "update %d off its threshold" % update.index)

            # the shift on the other side of the threshold must change the accumulators
            before = updates[update.index - 1].accumulators
            samples = model.samples[8 * update.index:8 * update.index + 8]
            shifts = [update.shift_x, update.shift_y]
            step = case.control.step_shift
            expect(pass_accumulators(before, samples, *shifts, step) == update.accumulators, case,
                   "update %d not reproduced" % update.index)
            shifts[0 if own == "X" else 1] += -1 if offset else 1
            expect(pass_accumulators(before, samples, *shifts, step) != update.accumulators, case,
                   "update %d does not depend on its noise shift" % update.index)
        expect(others[0] & ~others[1] == 0, case, "%s %dx: a bit of the other energy is lost" % (own, factor))


def check_wrap(case, result):
    check_steady(case, result)
    expect(cut_frame(result.trace) >= HISTORY_DEPTH + 2, case, "no update pass after the history wraps")


def check_dr2(case, result):
    expect(result.stalls_before_end == 0, case, "engine stalled")
    model = result.model
    starts = 0
    for subblock in range(10 * CHAINS, len(model.subblock_results)):
        previous = model.subblock_results[subblock - CHAINS]
        expect(any(abs(value) == 24 for value in previous[-1][1]), case,
               "sub-block %d starts after a decision without +-24" % subblock)
        starts += 1
    expect(starts >= 24, case, "too few sub-blocks with the written set")
    faulty = StreamModel(model.rows, case.control, model.ff_taps, case.accumulator_writes, keep_feedback=True)
    differing = sum(1 for good, bad in zip(model.soft_rows[:result.compare], faulty.soft_rows) if good != bad)
    expect(differing >= 100, case, "a kept feedback state changes only %d rows" % differing)


def check_saturate(case, result):
    expect(result.stalls_before_end == 0, case, "engine stalled")
    taps = result.registers["tap_set"]
    expect(all(taps[index] == 31 for index in CENTRE_DIAGONAL), case, "centre taps not saturated")
    saturated = [update for update in result.model.updates
                 if all(update.taps[index] == 31 for index in CENTRE_DIAGONAL)]
    expect(len(saturated) >= 2, case, "centre taps saturated in fewer than two updates")


def rising_edges(occupancy, hold):
    """Edges at which the occupancy rises from a value that it left at the edge before and does
    not fall back to within hold edges, so that a LOW_WATER write there shows which value it took."""
    return [edge for edge in range(2, len(occupancy) - hold)
            if occupancy[edge - 2] < occupancy[edge - 1] < occupancy[edge]
            and min(occupancy[edge:edge + hold]) > occupancy[edge - 1]]


def steady_spans(occupancy, length):
    """Runs of at least length edges with the occupancy unchanged: first edge, length, value."""
    spans = []
    first = 0
    for edge in range(1, len(occupancy) + 1):
        if edge == len(occupancy) or occupancy[edge] != occupancy[first]:
            if edge - first >= length:
                spans.append((first, edge - first, occupancy[first]))
            first = edge
    return spans


def check_low_water(case, result):
    side = result.side
    occupancy = result.occupancy
    start = side.start_edge
    threshold = case.control.start_threshold
    expect(not side.overflow, case, "rows dropped")
    expect(any(edge < READY_EDGE for edge in case.edges), case, "no row before READY")
    expect(max(occupancy[:READY_EDGE + 1]) == 0, case, "rows taken before READY")
    spans = steady_spans(occupancy[:start], LOW_WATER_PAUSE)
    expect([value for _, _, value in spans][1:] == [3, 13], case, "pauses before the start at %s" % spans)
    expect(min(occupancy[start:start + LOW_WATER_HOLD]) == threshold, case, "occupancy under START_ROWS")

    # Register requests leave on reg_clk edges, ten clk edges apart, so the bench needs rises in
    # frame 0, and falls between the third and the fourth long stall, at every edge number modulo
    # 10 to place a write on one.
    rises = {edge % 10 for edge in rising_edges(occupancy, LOW_WATER_HOLD)
             if start < edge < start + FRAME_CYCLES}
    expect(len(rises) == 10, case, "rises in frame 0 only at %s modulo 10" % sorted(rises))
    stalls = [(first + start, length) for first, length, _ in steady_spans(occupancy[start:], LOW_WATER_SPAN)]
    expect(len(stalls) >= 4, case, "only %d stalls of %d cycles" % (len(stalls), LOW_WATER_SPAN))
    falls = {edge % 10 for edge in range(stalls[2][0] + stalls[2][1], stalls[3][0] - 300)
             if occupancy[edge] < occupancy[edge - 1]}
    expect(len(falls) == 10, case, "falls after the third stall only at %s modulo 10" % sorted(falls))


# case definitions

def workload():
    seed = 101
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 26 + 31)
    rows = Channel(SIXTEEN_QAM).rows(rng, len(edges))
    return Case("workload", "sustained 15-in-32 input, 16-QAM with post-cursor ISI, three updates",
                seed, Control(1, 9, 4), edges, rows, check=check_steady, accumulators=True)


# Nonzero look-ahead, previous-symbol, cross and feedback taps, so that every delay register in
# the tiles shows in the output while the enable drops. The fractions exercise the rounding.
GAPS_TAPS = ((0, 2), (5, -2), (10, 3), (15, -1), (4, 1), (17, 2), (27, -2), (32, -3),
             (37, -2), (42, -4), (47, -3), (48, -2), (53, -1), (58, -2), (63, -2), (50, 1))


def gaps():
    seed = 202
    rng = random.Random(seed)
    delay = 0
    edges = []
    for edge in nominal_edges(READY_EDGE + 3, 1720):
        if rng.random() < 0.06:
            delay += rng.randint(4, 40)
        jitter = rng.randint(1, 24) if rng.random() < 0.12 else 0
        edges.append(edge + delay + jitter)
    edges = in_order(edges)
    writes = tuple((index, tap * ACC_UNIT + rng.randint(-ACC_UNIT // 2 + 1, ACC_UNIT // 2 - 1))
                   for index, tap in GAPS_TAPS)
    channel = Channel(SIXTEEN_QAM, noise=(14, 14, 90, 90))
    return Case("gaps", "late input with random pauses and single late rows, never early",
                seed, Control(1, 9, 4), edges, channel.rows(rng, len(edges)), accumulator_writes=writes,
                check=check_gaps, accumulators=True)


# enable gaps at named points of the schedule

GAP_BUCKETS = ((1, 1), (2, 2), (3, 3), (4, 15), (16, 63), (64, 255), (256, 767), (768, None))
TAP_WINDOW_PHASES = frozenset((34 * chain - 4 + beat) % FRAME_CYCLES for chain in range(CHAINS)
                              for beat in range(4))
GAP_KINDS = ("sub-block start", "last warm-up symbol", "tap window", "after an update", "before an update")


def enable_gaps_of(side):
    """Runs of stalled cycles before the final stall: first cycle, length and engine time."""
    stalls = set(side.stall_cycles())
    gaps = []
    for cycle in sorted(stalls):
        if cycle >= side.final_stall_cycle or cycle - 1 in stalls:
            continue
        length = 1
        while cycle + length in stalls:
            length += 1
        gaps.append((cycle, length, side.engine_times[cycle]))
    return gaps


def first_reads(rows):
    """Engine time of the first read of rows 0 to rows, the last one included."""
    first = {}
    time = 0
    while len(first) <= rows:
        slot = slot_at(time)
        if slot and slot[2] is not None and slot[2] <= rows:
            first.setdefault(slot[2], time)
        time += 1
    return [first[row] for row in range(rows + 1)]


def stall_points(first):
    """Engine times at which late input can drop the enable, with the row that is missing there.
    Rows arrive in order, so a late row holds back every row after it, and the enable drops
    where the first of them is needed."""
    points = {}
    later = None
    for row in range(len(first) - 1, -1, -1):
        if later is None or first[row] < later:
            points[first[row]] = row
            later = first[row]
    return points


def update_points(points, updates):
    """The stall points on either side of each commit. The cycle right after a commit carries
    no row, so the first point after it is the nearest at which the enable can drop."""
    after = {}
    before = {}
    for update in range(updates):
        commit = commit_time(update)
        after[min(time for time in points if time > commit)] = update
        before[max(time for time in points if time < commit)] = update
    return after, before


def gap_kinds(time, after, before):
    kinds = []
    slot = slot_at(time)
    if slot and slot[1] == 0:
        kinds.append("sub-block start")
    if slot and slot[1] == 1:
        kinds.append("last warm-up symbol")
    if time % FRAME_CYCLES in TAP_WINDOW_PHASES:
        kinds.append("tap window")
    if time in after:
        kinds.append("after an update")
    if time in before:
        kinds.append("before an update")
    return kinds


def histogram(lengths):
    counts = []
    for low, high in GAP_BUCKETS:
        counts.append(sum(1 for length in lengths if low <= length and (high is None or length <= high)))
    return counts


def histogram_text(lengths):
    names = ["%d" % low if low == high else "%d+" % low if high is None else "%d-%d" % (low, high)
             for low, high in GAP_BUCKETS]
    return " ".join("%s:%d" % (name, count) for name, count in zip(names, histogram(lengths)))


def gap_arrivals(first, points, planned, start_edges):
    """Arrival edges that give exactly the planned gaps, each row at the last edge that keeps the
    engine going. A gap row then holds back the rows after it, and where they cannot all arrive
    one an edge before a later row's first read, the enable drops there too. Such gaps are added
    to the plan until it is consistent. Returns the edges and the gap lengths by engine time."""
    rows = len(first) - 1
    lengths = dict(planned)
    start_edge = start_edges[-1] + 1
    while True:
        cycle = start_edge
        cycle_at = {}
        for time in range(FIRST_ENGINE_TIME, max(first) + 1):
            cycle += 1 + lengths.get(time, 0)
            cycle_at[time] = cycle
        deadline = [cycle_at[first[row]] - PRESENT_EDGES for row in range(rows)]
        arrival = list(deadline)
        for row in range(rows - 2, -1, -1):
            arrival[row] = min(arrival[row], arrival[row + 1] - 1)
        short = [(time, deadline[points[time]] - arrival[points[time]]) for time in sorted(lengths)]
        short = [(time, missing) for time, missing in short if missing > 0]
        if not short:
            break
        time, missing = short[0]
        binding = points[time] + 1
        while arrival[binding] != deadline[binding]:
            binding += 1
        lengths[first[binding]] = lengths.get(first[binding], 0) + missing
    arrival[:len(start_edges)] = start_edges
    return arrival, lengths


def check_enable_gaps(case, result):
    expect(not result.side.overflow, case, "rows dropped")
    gaps = result.gaps
    expect(gaps == case.planned_gaps, case, "gaps differ from the plan")
    final = result.side.final_stall_cycle
    expect(gaps[-1][0] + gaps[-1][1] + 300 <= final, case, "a gap ends within 300 cycles of the final stall")
    expect(len(gaps) >= 150, case, "only %d gaps" % len(gaps))
    expect(min(length for _, length, _ in gaps) == 1, case, "no one-cycle gap")
    expect(max(length for _, length, _ in gaps) >= 3 * FRAME_CYCLES, case, "no gap of three sub-blocks")

    commits = result.registers["tap_updates"] - 1
    first = first_reads(result.side.rows_in)
    after, before = update_points(stall_points(first), commits)
    by_kind = {kind: [] for kind in GAP_KINDS}
    chains = {kind: set() for kind in GAP_KINDS}
    for _, length, time in gaps:
        for kind in gap_kinds(time, after, before):
            by_kind[kind].append(length)
            if kind == "tap window":
                chains[kind].add((time + 4) % FRAME_CYCLES // 34)
            else:
                chains[kind].add(slot_at(time)[0] % CHAINS)
    for kind in GAP_KINDS:
        print("  %-20s %3d gaps  %s" % (kind, len(by_kind[kind]), histogram_text(by_kind[kind])))
        expect(by_kind[kind], case, "no gap of the kind '%s'" % kind)
    for kind in GAP_KINDS[:3]:
        expect(len(chains[kind]) == CHAINS, case, "%s gaps on chains %s only" % (kind, sorted(chains[kind])))
        expect(min(by_kind[kind]) == 1, case, "no one-cycle gap at a %s" % kind)
        expect(max(by_kind[kind]) >= 2 * FRAME_CYCLES, case, "no gap of two sub-blocks at a %s" % kind)
    expect(commits >= 4 and len(by_kind["after an update"]) == commits, case,
           "%d gaps after %d updates" % (len(by_kind["after an update"]), commits))
    lengths = [length for _, length, _ in gaps]
    print("  %-20s %3d gaps  %s, %d stalled cycles" % ("all", len(gaps), histogram_text(lengths), sum(lengths)))
    rich = [subblock for subblock, index in enumerate(result.model.subblock_sets) if index > 0]
    expect(len(rich) >= 64, case, "too few sub-blocks with the written taps")


# Named points for each chain: sub-block start (slot 0), last warm-up symbol (slot 1, where the
# tile holds symbol 15 while the first new row waits on the bus) and tap window (slot 2, two
# cycles before the next chain's row_start, between its second and third beat). Chain 7's slot 2
# falls after the next frame's chain 0 start, so its tap window point is its slot 1.
NAMED_SLOTS = (("sub-block start", 0), ("last warm-up symbol", 1), ("tap window", 2))
SHORT_GAPS = (1, 2, 3, 1, 2, 3, 1, 2)
LONG_GAPS = {("sub-block start", 2): 900, ("last warm-up symbol", 5): 600, ("tap window", 4): 1050}
UPDATE_GAPS = ((1, 2), (7, 30), (64, 1), (300, 150))


def random_gap_length(rng):
    pick = rng.random()
    if pick < 0.4:
        return rng.randint(1, 3)
    if pick < 0.7:
        return rng.randint(4, 20)
    if pick < 0.92:
        return rng.randint(21, 120)
    return rng.randint(121, 255)


def enable_gaps():
    seed = 1212
    rng = random.Random(seed)
    rows = 120 * 37 + 31
    first = first_reads(rows)
    points = stall_points(first)
    last_time = first[rows] - 3 * FRAME_CYCLES
    start_edges = [READY_EDGE + 3 + 2 * row for row in range(4)]
    eligible = sorted(time for time, row in points.items() if row >= len(start_edges) and time < last_time)

    # named points, spread over the frames and chains
    planned = {}
    for kind_index, (kind, slot) in enumerate(NAMED_SLOTS):
        for chain in range(CHAINS):
            for turn in range(2):
                frame = 1 + (11 * chain + 5 * kind_index + 17 * turn) % 32
                subblock = CHAINS * frame + chain
                time = subblock_start(subblock) + 16 * (1 if chain == CHAINS - 1 and slot == 2 else slot)
                if turn == 0:
                    length = SHORT_GAPS[(chain + kind_index) % len(SHORT_GAPS)]
                else:
                    length = LONG_GAPS.get((kind, chain), random_gap_length(rng))
                if time in planned:
                    time += FRAME_CYCLES
                if time not in eligible:
                    raise ValueError("enable_gaps: engine time %d is no stall point" % time)
                planned[time] = length
    after, before = update_points(points, 4)
    for time, (length, _) in zip(sorted(after), UPDATE_GAPS):
        planned[time] = length
    for time, (_, length) in zip(sorted(before), UPDATE_GAPS):
        planned[time] = length

    # random points, each at least three engine times from every other gap
    free = [time for time in eligible if all(abs(time - other) > 2 for other in planned)]
    for time in rng.sample(free, 110):
        if all(abs(time - other) > 2 for other in planned):
            planned[time] = random_gap_length(rng)

    arrival, lengths = gap_arrivals(first, points, planned, start_edges)

    # rows come up to 24 edges ahead of their last edge, except those that make a gap
    held = {points[time] for time in lengths}
    edges = []
    for row, latest in enumerate(arrival):
        if row < len(start_edges) or row in held:
            edges.append(latest)
        else:
            edges.append(max(latest - rng.choice((0, 0, rng.randint(1, 24))), edges[-1] + 1))

    writes = tuple((index, tap * ACC_UNIT + rng.randint(-ACC_UNIT // 2 + 1, ACC_UNIT // 2 - 1))
                   for index, tap in GAPS_TAPS)
    channel = Channel(SIXTEEN_QAM, noise=(14, 14, 90, 90))
    case = Case("enable_gaps", "late input drops the enable at named points of the schedule and at random",
                seed, Control(1, 9, 4), edges, channel.rows(rng, len(edges)), accumulator_writes=writes,
                check=check_enable_gaps, accumulators=True, gap_list=True, short_idle=True)

    # the plan as the input side must see it
    start_edge = start_edges[-1] + 1
    cycle = start_edge
    case.planned_gaps = []
    for time in range(FIRST_ENGINE_TIME, max(lengths) + 1):
        if time in lengths:
            case.planned_gaps.append((cycle + 1, lengths[time], time))
        cycle += 1 + lengths.get(time, 0)
    return case


def late(lateness):
    seed = 303
    rng = random.Random(seed)
    base = nominal_edges(FIRST_ROW_EDGE, 360)
    row = ROWS_PER_SUBBLOCK * (CHAINS + 1)
    deadline = InputSide(valid_list(base), 4).read_cycles[row][0] - 3
    edges = in_order(base[:row] + [deadline + lateness] + base[row + 1:])
    rows = Channel(SIXTEEN_QAM).rows(rng, len(edges))
    text = "row %d arrives %d cycle%s after the last edge that avoids a stall" % (
        row, lateness, "" if lateness == 1 else "s")
    return Case("late%d" % lateness, text, seed, Control(1, 9, 4), edges, rows, check=check_late(lateness))


def overflow_edges(lead):
    base = nominal_edges(FIRST_ROW_EDGE, 560)
    first = 250
    return in_order(base[:first] + [base[row - lead] for row in range(first, len(base))])


def overflow(dropped):
    """Input ahead of the nominal pattern from row 250, at the first lead that drops a row for
    overflow_over and one row under it for overflow_in. overflow_over has one row more, at the
    edge where it is dropped, so both accept the same rows."""
    seed = 404
    rng = random.Random(seed)
    lead = 1
    while not InputSide(valid_list(overflow_edges(lead)), 4).overflow:
        lead += 1
    over = overflow_edges(lead)
    drop = InputSide(valid_list(over), 4).dropped_edges[0]
    channel = Channel(SIXTEEN_QAM)
    rows = channel.rows(rng, len(over) - 1)
    if not dropped:
        text = "input %d rows ahead of the nominal pattern from row 250, one row under overflow_over" % (lead - 1)
        return Case("overflow_in", text, seed, Control(1, 9, 4), overflow_edges(lead - 1)[:len(rows)], rows,
                    check=check_overflow(0))
    position = over.index(drop)
    rows = rows[:position] + channel.rows(rng, 1) + rows[position:]
    text = "input %d rows ahead of the nominal pattern from row 250, row at edge %d dropped" % (lead, drop)
    return Case("overflow_over", text, seed, Control(1, 9, 4), over, rows, check=check_overflow(1))


def frame0(start_rows):
    seed = 500 + start_rows
    rng = random.Random(seed)
    start = READY_EDGE - 20 if start_rows == 1 else READY_EDGE
    edges = nominal_edges(start, 400)
    rows = Channel(SIXTEEN_QAM).rows(rng, len(edges))
    text = "start-up at START_ROWS %d with nominal input" % start_rows
    if start < READY_EDGE:
        text += ", rows before edge 200 ignored"
    return Case("frame0_start%d" % start_rows, text, seed, Control(1, 9, start_rows), edges, rows,
                check=check_frame0)


# Feedback diagonal of 1.5, a few rounding corners, and one look-ahead and one previous-symbol tap.
DR2_WRITES = (
    (48, 24 * ACC_UNIT),
    (53, 24 * ACC_UNIT),
    (58, 24 * ACC_UNIT),
    (63, 24 * ACC_UNIT),
    (49, 5 * ACC_UNIT // 2),
    (52, -5 * ACC_UNIT // 2),
    (59, 3 * ACC_UNIT // 2 - 1),
    (62, -3 * ACC_UNIT // 2 + 1),
    (0, ACC_UNIT),
    (37, -ACC_UNIT),
)


def dr2():
    seed = 606
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 14 + 40)
    rows = []
    for _ in edges:
        row = [tuple(rng.randint(-3, 3) for _ in range(4)) for _ in range(SYMBOLS_PER_ROW - 1)]
        row.append(tuple(rng.choice((-24, 24)) for _ in range(4)))
        rows.append(row)
    text = "feedback diagonal of 1.5 written through ACC_DATA, decisions of +-24 before every sub-block"
    return Case("dr2", text, seed, Control(0, 8, 4), edges, rows, accumulator_writes=DR2_WRITES,
                check=check_dr2, accumulators=True)


HADAMARD = [[(-1) ** bin(row & column).count("1") for column in range(8)] for row in range(8)]


def saturate():
    # The sampled symbols follow a Hadamard pattern across each update's eight samples, which
    # keeps the gradients of the other taps near zero while the centre taps run into saturation.
    seed = 707
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 34 + 31)
    level = 2
    channel = Channel((-level, level), post=NO_ISI, noise=(16, 16, 16, 16))
    rows = channel.rows(rng, len(edges))
    for frame in range(len(rows) // (CHAINS * ROWS_PER_SUBBLOCK)):
        pattern = HADAMARD[frame % 8]
        first = ROWS_PER_SUBBLOCK * sample_subblock(frame)
        if first + 8 > len(rows):
            break
        rows[first + 6][15] = tuple(level * pattern[(5, 6, 7, 0)[component]] for component in range(4))
        rows[first + 7][0] = tuple(level * pattern[1 + component] for component in range(4))
        rows[first + 7][1] = tuple(level * pattern[(6, 7, 0, 5)[component]] for component in range(4))
    text = "QPSK at +-%d with STEP_SHIFT 15 drives the centre taps into saturation" % level
    return Case("saturate", text, seed, Control(1, 15, 4), edges, rows, check=check_saturate,
                accumulators=True)


def history():
    """Fresh stream after wrap is cut by rst_n. Y is far noisier than X, so its errors are
    weighted down by a shift of 2, which the energy sums of wrap would change."""
    seed = 909
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 26 + 31)
    channel = Channel((-24, -8, 8, 24),
                      main=((64, 2, 0, 0), (-2, 64, 0, 0), (2, -1, 56, 3), (1, 2, -3, 56)),
                      post=((6, 0, 0, 0), (0, 6, 0, 0), (2, 0, 12, 2), (0, 2, -2, 12)),
                      noise=(30, 30, 60, 60))
    return Case("history", "fresh stream after rst_n cuts wrap, Y error shift of 2, three updates",
                seed, Control(1, 9, 4), edges, channel.rows(rng, len(edges)), check=check_steady,
                accumulators=True)


def frame0_late():
    """The warm-up rows of the first sub-blocks of chains 1 and 7 come late, so the engine stalls
    at the first slot of a chain that has not started yet."""
    seed = 530
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 400)
    stalls = 0
    for chain, lateness in ((1, 12), (7, 9)):
        row = ROWS_PER_SUBBLOCK * chain - 1
        deadline = InputSide(valid_list(edges), 4).read_cycles[row][0] - 3
        edges = in_order(edges[:row] + [deadline + lateness] + edges[row + 1:])
        stalls += lateness
    rows = Channel(SIXTEEN_QAM).rows(rng, len(edges))
    text = "warm-up rows of the first sub-blocks of chains 1 and 7 late, %d stalls in frame 0" % stalls
    return Case("frame0_late", text, seed, Control(1, 9, 4), edges, rows, check=check_frame0_late(stalls))


# noise weight thresholds

# Cross taps of 3/16 and -2/16 inside each polarization, written through ACC_DATA. Every other
# tap outside the centre diagonal stays zero and STEP_SHIFT is 0, so the taps never move and the
# errors of a sample follow from its own x[128]. That lets us place the energy sums exactly.
NOISE_CROSS = ((17, 3), (20, -2), (27, 3), (30, -2))
NOISE_THRESHOLDS = (("X", 8), ("X", 4), ("X", 2), ("Y", 2), ("Y", 4), ("Y", 8))
NOISE_SET_FRAME = 10


def energy_levels(cross_first, cross_second):
    """Energy of one polarization's errors at x[128] for each pair of its components."""
    table = {}
    for first in range(-32, 32):
        for second in range(-32, 32):
            energy = 0
            for z in (16 * first + cross_first * second, 16 * second + cross_second * first):
                energy += error_value(z, decide(z)) ** 2
            table.setdefault(energy, []).append((first, second))
    return table, sorted(value for value in table if value > 0)


def split_energy(total, levels, rng):
    """Nonzero sample energies, one from each table of levels, that add up to total."""
    for _ in range(1000):
        values = []
        rest = total
        for index, (_, sorted_levels) in enumerate(levels[:-2]):
            share = rest // (len(levels) - index)
            low = bisect.bisect_left(sorted_levels, share // 3)
            high = bisect.bisect_right(sorted_levels, 2 * share)
            if low == high:
                break
            values.append(sorted_levels[rng.randrange(low, high)])
            rest -= values[-1]
        else:
            pairs = [(value, rest - value) for value in levels[-2][1] if rest - value in levels[-1][0]
                     and rest - value > 0]
            if pairs:
                return values + list(rng.choice(pairs))
    return None


def noise_plan(rng, coarse, fine):
    """Sample energies for thirteen passes. Pass 0 only opens the sums. Then every compare of the
    noise weight gets a pass just above its threshold, followed by one exactly on it whose other
    energy keeps every bit of the one before, so each bit of that energy decides one of them."""
    def tables(update):
        return [coarse if 8 * update + sample < NOISE_SET_FRAME else fine for sample in range(8)]

    energy = {"X": 64 * 120, "Y": 64 * 12}
    plan = [list(zip(split_energy(energy["X"], tables(0), rng), split_energy(energy["Y"], tables(0), rng)))]
    for own, factor in NOISE_THRESHOLDS:
        other = "Y" if own == "X" else "X"
        above = None
        for offset in (1, 0):
            update = len(plan)
            for attempt in range(10000):
                if offset:
                    least = max(energy[other] + 40, -(-(energy[own] + 159) // factor))
                    target = least + rng.randint(0, 40 + attempt)

                    # The pass on the threshold adds bits where this energy has zeros.
                    if bin(target >> 6 & 63).count("1") > 4:
                        continue
                else:
                    zeros = [bit for bit in range(above.bit_length()) if not above >> bit & 1]
                    target = above | sum(1 << bit for bit in zeros if rng.random() < 0.5)
                    if target - above < 40 or factor * (target - above) > 40000:
                        continue
                own_energies = split_energy(factor * target + offset - energy[own], tables(update), rng)
                other_energies = split_energy(target - energy[other], tables(update), rng)
                if own_energies and other_energies:
                    break
            else:
                raise ValueError("no sample energies for the %s %dx threshold" % (own, factor))
            above = target
            energy[own] = factor * target + offset
            energy[other] = target
            pairs = zip(own_energies, other_energies)
            plan.append([(mine, theirs) if own == "X" else (theirs, mine) for mine, theirs in pairs])
    return [energies for update in plan for energies in update]


def noise():
    seed = 808
    rng = random.Random(seed)
    coarse = energy_levels(0, 0)
    fine = energy_levels(3, -2)
    plan = noise_plan(rng, coarse, fine)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 106 + 31)
    rows = Channel(SIXTEEN_QAM).rows(rng, len(edges))
    for sample, energies in enumerate(plan):
        table = coarse[0] if sample < NOISE_SET_FRAME else fine[0]
        first, second = (rng.choice(table[energy]) for energy in energies)
        rows[ROWS_PER_SUBBLOCK * sample_subblock(sample) + 7][0] = first + second
    writes = tuple((index, tap * ACC_UNIT) for index, tap in NOISE_CROSS)
    text = "energy sums on and just above each noise weight threshold, STEP_SHIFT 0"
    return Case("noise", text, seed, Control(1, 0, 4), edges, rows, accumulator_writes=writes,
                check=check_noise, accumulators=True, short_idle=True)


def wrap():
    """Nominal input for 266 frames, so that the history wraps and the energy sums drop the
    overwritten samples. X has the larger noise and Y the larger post-cursor, so the two sums
    stay close, unlike those of history."""
    seed = 1010
    rng = random.Random(seed)
    edges = nominal_edges(FIRST_ROW_EDGE, 120 * 266 + 31)
    channel = Channel(SIXTEEN_QAM, noise=(52, 52, 22, 22))
    return Case("wrap", "266 frames of nominal input, the history wraps after frame 256", seed,
                Control(1, 9, 4), edges, channel.rows(rng, len(edges)), check=check_wrap, trace=True,
                short_idle=True)


# LOW_WATER

LOW_WATER_PAUSE = 150
LOW_WATER_HOLD = 150
LOW_WATER_SPAN = 200
LOW_WATER_LONG_GAPS = (420, 300, 520, 260)
LOW_WATER_BURST = 60


def low_water():
    """Input for the LOW_WATER register: rows ignored before READY, no rows up to edge 300, two
    pauses around a staircase of one row every three edges before the start at START_ROWS 16, then
    a frame at the nominal rate and random gaps, four of them long enough to hold a few register
    accesses."""
    seed = 1313
    rng = random.Random(seed)
    threshold = 16
    ignored = [READY_EDGE - 16 + 3 * row for row in range(6)]
    start_edges = [300 + 3 * row for row in range(3)]
    start_edges += [620 + 3 * row for row in range(10)]
    start_edges += [820 + 2 * row for row in range(3)]
    rows = 120 * 12 + 31
    first = first_reads(rows)
    points = stall_points(first)
    last_time = first[rows] - 2 * FRAME_CYCLES
    eligible = sorted(time for time, row in points.items()
                      if row >= len(start_edges) and FRAME_CYCLES < time < last_time)

    # one long gap in every other frame from frame 2, then random ones clear of them
    planned = {}
    for index, length in enumerate(LOW_WATER_LONG_GAPS):
        frame = 2 * (index + 1)
        planned[rng.choice([time for time in eligible if time // FRAME_CYCLES == frame])] = length
    free = [time for time in eligible if all(abs(time - other) > 40 for other in planned)]
    for time in rng.sample(free, 30):
        if all(abs(time - other) > 2 for other in planned):
            planned[time] = random_gap_length(rng)
    arrival, lengths = gap_arrivals(first, points, planned, start_edges)

    # Frame 0 comes at the nominal rate, so the occupancy never falls under START_ROWS there,
    # but for 16 rows on consecutive edges, which make the occupancy rise at every edge. Later rows
    # come up to 24 edges ahead of their last edge, except those that make a gap.
    held = {points[time] for time in lengths}
    nominal = nominal_edges(start_edges[-1] + 2, 120)
    nominal[LOW_WATER_BURST:LOW_WATER_BURST + 16] = [nominal[LOW_WATER_BURST] + step for step in range(16)]
    edges = list(ignored)
    for row, latest in enumerate(arrival):
        if row < len(start_edges) or row in held:
            edges.append(latest)
        elif row - len(start_edges) < len(nominal):
            edges.append(max(min(latest, nominal[row - len(start_edges)]), edges[-1] + 1))
        else:
            edges.append(max(latest - rng.choice((0, 0, rng.randint(1, 24))), edges[-1] + 1))
    channel = Channel(SIXTEEN_QAM)
    return Case("low_water", "pauses before the start and random gaps after it, for LOW_WATER", seed,
                Control(1, 9, threshold), edges, channel.rows(rng, len(edges)), check=check_low_water,
                occupancy=True, short_idle=True)


def all_cases():
    return [workload(), gaps(), enable_gaps(), late(1), late(2), late(3), dr2(), overflow(0), overflow(1),
            saturate(), frame0(1), frame0(21), history(), frame0_late(), noise(), wrap(),
            low_water()]


def cut_frame(trace):
    """Frame of the last update pass in the trace, where the testbench cuts wrap by rst_n."""
    last = len(trace) - 1
    return last - (last - 9) % 8


def check_history_after_reset(results):
    """The testbench cuts wrap by rst_n in the update pass of its last traced frame 8m + 9 and
    then plays history. A design that kept the energy sums across that reset must pick other
    noise shifts."""
    wrap = results["wrap"]
    after = results["history"].model.updates[0]
    frame = cut_frame(wrap.trace)
    for phase in range(16, 112, 8):
        before = wrap.model.registers_at(FRAME_CYCLES * frame + phase)
        energy_x = after.energy_x + before["noise_x"]
        energy_y = after.energy_y + before["noise_y"]
        kept = (noise_shift(energy_x, energy_y), noise_shift(energy_y, energy_x))
        if kept == (after.shift_x, after.shift_y):
            raise AssertionError("a cut at phase %d of wrap frame %d leaves no trace in history"
                                 % (phase, frame))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ff-taps", type=int, choices=(2, 3), default=3)
    parser.add_argument("--directory", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    results = {}
    for case in all_cases():
        result = run(case, arguments.ff_taps)
        results[case.name] = result
        write_case(case, result, arguments.directory)
        cycles = result.meta[1] + result.meta[7]
        print("%-15s %6d cycles %5d rows  %s" % (case.name, cycles, result.compare, case.description))
    check_history_after_reset(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
