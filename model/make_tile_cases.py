#!/usr/bin/env python3
"""Writes the tile testbench vectors tests/cases/tile_*.hex from the reference model."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from dfe import (COMPONENTS, ROWS_PER_SUBBLOCK, SAMPLE_SYMBOL, SUBBLOCK_SYMBOLS, SYMBOLS_PER_ROW, TAPS,
                 ZERO_SYMBOL, equalize_subblock, pack_row, pack_soft_row, pack_tap_set, to_unsigned)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
FF_TAPS = 3
SLOT_CYCLES = 16
TAP_BEATS = 4
BEAT_BITS = 96
SOFT_LATENCY = 9
SAMPLE_LATENCY = 138
SAMPLE_BEATS = 4
SAMPLE_BEAT_BITS = 28
RESET_CYCLES = (8, 12)
IDLE_TAIL = 24


@dataclass(frozen=True)
class Plan:
    name: str
    seed: int
    lookahead_offset: int
    zero_first_warmup: bool
    epochs: tuple
    description: str


# Each epoch is a number of whole sub-blocks, and the first epochs end with a reset that
# cuts the next sub-block at the given enabled cycle.
PLANS = (
    Plan("tile_1", 1, 50, True, ((4, 150), (5, None)),
         "as chain 0, zero warm-up row after each reset, reset amid the soft output"),
    Plan("tile_2", 2, 34, False, ((3, 140), (5, None)),
         "as chain 7, reset before the last sample beat"),
    Plan("tile_3", 3, 50, False, ((2, 6), (1, 253), (4, None)),
         "as chains 1 to 6, resets just after a sub-block start and in a tap window"),
)


# stimulus and expected outputs

@dataclass
class Line:
    reset: int = 0
    enable: int = 0
    row_load: int = 0
    row_start: int = 0
    row_next: int = 0
    tap_load: int = 0
    tap_beat: int = 0
    row: int = None
    beat_data: int = None
    check: int = 1
    soft_valid: int = 0
    soft_data: int = 0
    sample_valid: int = 0
    sample_data: int = 0

    def text(self):
        controls = (self.reset << 7 | self.enable << 6 | self.row_load << 5 | self.row_start << 4
                    | self.row_next << 3 | self.tap_load << 2 | self.tap_beat)
        flags = self.check << 3 | self.soft_valid << 2 | self.sample_valid << 1
        return "%02x%x%05x%07x" % (controls, flags, self.soft_data, self.sample_data)


@dataclass
class Statistics:
    subblocks: int = 0
    soft_symbols: int = 0
    sample_beats: int = 0
    disabled: int = 0
    ignored_strobes: int = 0
    soft_low: int = 0
    soft_high: int = 0
    error_low: int = 0
    error_high: int = 0
    sample_error_low: int = 0
    sample_error_high: int = 0
    decisions: set = field(default_factory=set)


class Writer:
    """Builds the lines of one case. Enabled cycles are counted from each reset, and the
    outputs of a line are those after its edge."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.enabled = 0
        self.soft = {}
        self.samples = {}
        self.statistics = Statistics()

    # mostly short gaps, now and then a long one
    def gap(self):
        count = 0
        if self.rng.random() < 0.12:
            count = 1
            while self.rng.random() < 0.65:
                count += 1
        if self.rng.random() < 0.004:
            count += self.rng.randint(20, 60)
        for _ in range(count):
            self.add(Line(row_load=self.rng.getrandbits(1), row_start=self.rng.getrandbits(1),
                          row_next=self.rng.getrandbits(1), tap_load=self.rng.getrandbits(1),
                          tap_beat=self.rng.getrandbits(2)))
        self.statistics.disabled += count

    def reset(self):
        if self.lines:
            self.gap()
        for _ in range(self.rng.randint(*RESET_CYCLES)):
            self.add(Line(reset=1, enable=self.rng.getrandbits(1), row_load=self.rng.getrandbits(1),
                          row_start=self.rng.getrandbits(1), row_next=self.rng.getrandbits(1),
                          tap_load=self.rng.getrandbits(1), tap_beat=self.rng.getrandbits(2)))
        self.enabled = 0
        self.soft = {}
        self.samples = {}

    def cycle(self, line):
        self.gap()
        line.enable = 1
        line.tap_beat = line.tap_beat if line.tap_load else self.rng.getrandbits(2)
        self.add(line)

    def add(self, line):
        if line.reset:
            self.lines.append(line)
            return
        if line.enable:
            self.enabled += 1
        soft = self.soft.get(self.enabled)
        sample = self.samples.get(self.enabled)
        if soft is not None:
            line.soft_valid = 1
            line.soft_data = soft
        if sample is not None:
            line.sample_valid = 1
            line.sample_data = sample
        self.lines.append(line)

    def expect_row(self, softs):
        for symbol, soft in enumerate(softs):
            count = self.enabled - 1 + SOFT_LATENCY + symbol
            assert count not in self.soft
            self.soft[count] = soft

    def expect_sample(self, sample):
        for beat in range(SAMPLE_BEATS):
            count = self.enabled - 1 + SAMPLE_LATENCY + beat
            assert count not in self.samples
            self.samples[count] = (sample >> (SAMPLE_BEAT_BITS * beat)) & ((1 << SAMPLE_BEAT_BITS) - 1)


# model side

def random_row(rng):
    return [tuple(rng.randint(-32, 31) for _ in range(COMPONENTS)) for _ in range(SYMBOLS_PER_ROW)]


def random_taps(rng):
    """Mostly full-range sets, which drive the soft values and errors into saturation, and some
    smaller ones, which keep them in range."""
    kind = rng.random()
    if kind < 0.6:
        return [rng.randint(-32, 31) for _ in range(TAPS)]
    if kind < 0.8:
        feedforward = [rng.randint(-6, 6) for _ in range(48)]
        return feedforward + [rng.randint(-32, 31) for _ in range(16)]
    return [rng.randint(-8, 7) for _ in range(TAPS)]


def decision_code(decision):
    return (2 if decision < 0 else 0) | (1 if abs(decision) == 24 else 0)


def pack_sample(results, symbols):
    value = 0
    errors = results[SAMPLE_SYMBOL][3]
    decisions = results[SAMPLE_SYMBOL - 1][1]
    for component in range(COMPONENTS):
        value |= to_unsigned(errors[component], 8) << (8 * component)
        value |= decision_code(decisions[component]) << (104 + 2 * component)
    for position, symbol in enumerate((symbols[SAMPLE_SYMBOL + 1], symbols[SAMPLE_SYMBOL],
                                       symbols[SAMPLE_SYMBOL - 1])):
        value |= pack_row([symbol]) << (32 + 24 * position)
    return value


def stray_cycle(writer):
    rng = writer.rng
    choice = rng.random()
    if choice < 0.25:
        writer.statistics.ignored_strobes += 1
        return Line(row_load=1, row=pack_row(random_row(rng)))
    if choice < 0.4:
        writer.statistics.ignored_strobes += 1
        return Line(row_next=1, row=pack_row(random_row(rng)))
    if choice < 0.5:
        return Line(tap_load=1, tap_beat=rng.getrandbits(2), beat_data=rng.getrandbits(BEAT_BITS))
    return Line()


def tap_beat_line(taps, beat):
    value = pack_tap_set(taps) >> (BEAT_BITS * beat)
    return Line(tap_load=1, tap_beat=beat, beat_data=value & ((1 << BEAT_BITS) - 1))


def run_epoch(writer, plan, subblocks, cut):
    rng = writer.rng
    writer.reset()

    running = subblocks + (1 if cut is not None else 0)
    rows = [[ZERO_SYMBOL] * SYMBOLS_PER_ROW if plan.zero_first_warmup else random_row(rng)]
    rows += [random_row(rng) for _ in range(ROWS_PER_SUBBLOCK * running + 1)]
    tap_sets = [random_taps(rng) for _ in range(running + 1)]

    for _ in range(rng.randint(16, 48)):
        writer.cycle(stray_cycle(writer))
    for beat in range(TAP_BEATS):
        writer.cycle(tap_beat_line(tap_sets[0], beat))

    started = []
    for subblock in range(running):
        first = ROWS_PER_SUBBLOCK * subblock
        slots = rows[first:first + SLOT_CYCLES]
        next_row = rows[first + SLOT_CYCLES]
        symbols = [symbol for row in slots for symbol in row] + [next_row[0]]
        results = equalize_subblock(tap_sets[subblock], symbols, FF_TAPS)
        length = SUBBLOCK_SYMBOLS if subblock < subblocks else cut

        for index in range(length):
            line = Line()
            if index % SLOT_CYCLES == 0:
                slot = index // SLOT_CYCLES
                line = Line(row_load=1, row_start=int(slot == 0), row=pack_row(slots[slot]))
            elif index == plan.lookahead_offset:
                line = Line(row_next=1, row=pack_row(next_row))
            elif index >= SUBBLOCK_SYMBOLS - TAP_BEATS:
                # sent even where no sub-block follows, so that a reset can meet a tap window
                line = tap_beat_line(tap_sets[subblock + 1], index - (SUBBLOCK_SYMBOLS - TAP_BEATS))
            writer.cycle(line)
            if line.row_load:
                writer.expect_row([pack_soft_row([results[SLOT_CYCLES * slot + symbol][2]])
                                   for symbol in range(SYMBOLS_PER_ROW)])
            if line.row_start:
                start = writer.enabled - 1
                writer.expect_sample(pack_sample(results, symbols))
        started.append((start, results))
    return started


def count_outputs(writer, started, statistics):
    """Adds what left the tile before the epoch ended, since a reset cuts the last sub-blocks."""
    end = writer.enabled
    for start, results in started:
        shown = max(0, min(SUBBLOCK_SYMBOLS, end - start - SOFT_LATENCY + 1))
        statistics.subblocks += int(shown == SUBBLOCK_SYMBOLS)
        statistics.soft_symbols += shown
        for _, decisions, softs, errors in results[:shown]:
            statistics.soft_low += sum(soft == -16 for soft in softs)
            statistics.soft_high += sum(soft == 15 for soft in softs)
            statistics.error_low += sum(error == -128 for error in errors)
            statistics.error_high += sum(error == 127 for error in errors)
            statistics.decisions |= {(component, decision) for component, decision in enumerate(decisions)}
        statistics.sample_beats += max(0, min(SAMPLE_BEATS, end - start - SAMPLE_LATENCY + 1))
        if end - start >= SAMPLE_LATENCY + SAMPLE_BEATS - 1:
            errors = results[SAMPLE_SYMBOL][3]
            statistics.sample_error_low += sum(error == -128 for error in errors)
            statistics.sample_error_high += sum(error == 127 for error in errors)


def build(plan):
    writer = Writer(random.Random(plan.seed))
    for subblocks, cut in plan.epochs:
        started = run_epoch(writer, plan, subblocks, cut)
        if cut is None:
            for _ in range(IDLE_TAIL):
                writer.cycle(Line())
        count_outputs(writer, started, writer.statistics)

    # the first edge may come before the clock gate has seen the reset
    writer.lines[0].check = 0
    return writer


def check(plan, writer):
    statistics = writer.statistics
    total = statistics.soft_symbols * COMPONENTS
    problems = []
    if len(statistics.decisions) != 4 * COMPONENTS:
        problems.append("not every decision on every component")
    for name in ("soft_low", "soft_high", "error_low", "error_high", "sample_error_low", "sample_error_high"):
        if getattr(statistics, name) == 0:
            problems.append("no %s" % name.replace("_", " "))
    if statistics.soft_low + statistics.soft_high > 0.8 * total:
        problems.append("too few soft values in range")
    if statistics.ignored_strobes < 4 * len(plan.epochs):
        problems.append("too few strobes before a start")
    soft_lines = sum(line.soft_valid for line in writer.lines if line.enable and not line.reset)
    sample_lines = sum(line.sample_valid for line in writer.lines if line.enable and not line.reset)
    if (soft_lines, sample_lines) != (statistics.soft_symbols, statistics.sample_beats):
        problems.append("%d soft symbols and %d sample beats counted, %d and %d on enabled lines"
                        % (statistics.soft_symbols, statistics.sample_beats, soft_lines, sample_lines))
    if problems:
        raise AssertionError("%s: %s" % (plan.name, ", ".join(problems)))


def write_case(plan, writer, directory):
    lines = writer.lines
    (directory / (plan.name + "_cycles.hex")).write_text("".join(line.text() + "\n" for line in lines))
    taken = [line for line in lines if line.enable and not line.reset]
    rows = "".join("%096x\n" % line.row for line in taken if line.row_load or line.row_next)
    beats = "".join("%024x\n" % line.beat_data for line in taken if line.tap_load)
    (directory / (plan.name + "_rows.hex")).write_text(rows)
    (directory / (plan.name + "_taps.hex")).write_text(beats)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    for plan in PLANS:
        writer = build(plan)
        check(plan, writer)
        write_case(plan, writer, arguments.directory)
        statistics = writer.statistics
        total = statistics.soft_symbols * COMPONENTS
        print("%s %5d cycles %3d disabled %2d sub-blocks %4d soft symbols, saturated soft %2d%% error %2d%%  %s"
              % (plan.name, len(writer.lines), statistics.disabled, statistics.subblocks,
                 statistics.soft_symbols, 100 * (statistics.soft_low + statistics.soft_high) // total,
                 100 * (statistics.error_low + statistics.error_high) // total, plan.description))
    return 0


if __name__ == "__main__":
    sys.exit(main())
