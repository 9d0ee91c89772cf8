#!/usr/bin/env python3
"""Writes the vectors of the extra benches in tests/extra/ from the reference model."""

import argparse
import random
import sys
from pathlib import Path

from dfe import (ACC_BITS, CHAINS, COMPONENTS, FRAME_CYCLES, ROWS_PER_SUBBLOCK, SUBBLOCK_SYMBOLS,
                 SYMBOLS_PER_ROW, Control, commit_time, equalize_subblock, pack_row, pack_soft_row,
                 pack_tap_set, slot_time, to_unsigned)
from feeder import FIRST_ENGINE_TIME, READY_EDGE
from make_cases import (ACC_UNIT, GAPS_TAPS, SIXTEEN_QAM, Case, Channel, expect, first_reads,
                        gap_arrivals, histogram_text, run, stall_points)
from make_tile_cases import (SAMPLE_LATENCY, SLOT_CYCLES, SOFT_LATENCY, TAP_BEATS, Line, Writer, pack_sample,
                             random_row, random_taps, tap_beat_line)

EXTRA_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "extra"
HEADER = "// Written by model/make_gate_cases.py\n"
COMMIT_PHASE = 240
SAMPLE_BEATS = 4
WORD_ENDS = (3, 6, 9, 12, 15)


def require(condition, name, text):
    if not condition:
        raise AssertionError("%s: %s" % (name, text))


# stall points of a frame

def frame_points(points, frame):
    """Engine times in a frame at which late input can drop the enable, in phase order."""
    return sorted(time for time in points if FRAME_CYCLES * frame <= time < FRAME_CYCLES * (frame + 1))


def plan_timeline(lengths, start_edge, last_time):
    """Gaps as the input side must see them: first stalled cycle, length and engine time."""
    cycle = start_edge
    planned = []
    for time in range(FIRST_ENGINE_TIME, last_time + 1):
        if time in lengths:
            planned.append((cycle + 1, lengths[time], time))
        cycle += 1 + lengths.get(time, 0)
    return planned


def word_ends(time):
    """Chains, rows and symbols that end a reorder word and that the tiles show in the enabled
    cycle at an engine time. Symbol s of a row loaded at slot time X leaves in enabled cycle
    X + 9 + s, and the words of a row end at symbols 3, 6, 9, 12 and 15."""
    found = []
    for chain in range(CHAINS):
        for frame in range(time // FRAME_CYCLES - 2, time // FRAME_CYCLES + 1):
            subblock = CHAINS * frame + chain
            if subblock < 0:
                continue
            for slot in range(1, SLOT_CYCLES):
                symbol = time - slot_time(subblock, slot) - SOFT_LATENCY
                if symbol in WORD_ENDS:
                    found.append((chain, ROWS_PER_SUBBLOCK * subblock + slot - 1, symbol))
    return found


def sample_beat_phases():
    return {(34 * chain + SAMPLE_LATENCY + beat) % FRAME_CYCLES for chain in range(CHAINS)
            for beat in range(SAMPLE_BEATS)}


# files

def write_lines(path, lines):
    path.write_text(HEADER + "".join(line + "\n" for line in lines))


def write_top_case(case, result, directory):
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
    gaps = ["%08x%08x" % (case.seed, len(result.gaps))]
    gaps += ["%08x%08x" % (cycle, length) for cycle, length, _ in result.gaps]
    files = {
        "in": lines,
        "out": ["%080x" % row for row in result.model.soft_rows[:result.compare]],
        "meta": ["%08x" % word for word in result.meta],
        "taps": ["%096x" % pack_tap_set(taps) for taps in result.model.tap_sets],
        "acc": ["%07x" % to_unsigned(value, ACC_BITS) for value in result.accumulators],
        "commits": ["%08x" % edge for edge in commit_edges(result)],
        "gaps": gaps,
    }
    for kind, content in files.items():
        write_lines(directory / ("%s_%s.hex" % (case.name, kind)), content)


def commit_edges(result):
    """Edge at which each tap set after the initial one is committed: the edge that ends the
    enabled cycle at phase 240 of frame 8m + 9. Sets the engine never reached are left out."""
    edges = []
    for update in range(len(result.model.tap_sets) - 1):
        cycle = result.side.cycle_at_engine_time(commit_time(update))
        if cycle is None:
            break
        edges.append(cycle + 1)
    return edges


# gate_enable_gap

def gate_enable_gap():
    """One- and two-cycle gaps at each of the 23 points of a frame where late input can drop the
    enable, a third of them in each of frames 1 to 8 (one cycle) and 9 to 16 (two cycles), and
    both lengths at phases 238 and 254 of the commit frames 9 and 17."""
    seed = 2037
    rng = random.Random(seed)
    rows = 120 * 20 + 31
    first = first_reads(rows)
    points = stall_points(first)
    start_edges = [READY_EDGE + 3 + 2 * row for row in range(4)]

    planned = {}
    for frame in range(1, 18):
        length = 2 if 9 <= frame <= 16 else 1
        for index, time in enumerate(frame_points(points, frame)):
            if index % 8 == (frame - 1) % 8:
                planned[time] = length
    for frame, lengths in ((9, (1, 2)), (17, (2, 1))):
        for phase, length in zip((238, 254), lengths):
            time = FRAME_CYCLES * frame + phase
            require(time in points, "gate_enable_gap", "phase %d is no stall point" % phase)
            planned[time] = length

    arrival, lengths = gap_arrivals(first, points, planned, start_edges)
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
    case = Case("gate_enable_gap", "one- and two-cycle gaps at every stall point, the commits and the reorder rows",
                seed, Control(1, 9, 4), edges, channel.rows(rng, len(edges)), accumulator_writes=writes,
                check=check_gate_enable_gap, accumulators=True, gap_list=True, short_idle=True)
    case.planned_gaps = plan_timeline(lengths, start_edges[-1] + 1, max(lengths))
    case.planned = dict(planned)
    return case


def check_gate_enable_gap(case, result):
    expect(not result.side.overflow, case, "rows dropped")
    gaps = result.gaps
    expect(gaps == case.planned_gaps, case, "gaps differ from the plan")
    final = result.side.final_stall_cycle
    expect(gaps[-1][0] + gaps[-1][1] + 300 <= final, case, "a gap ends within 300 cycles of the final stall")
    expect(result.registers["tap_updates"] >= 3, case, "fewer than two commits")

    # every chain shows the end of a row's words 0, 2 and 4 (symbols 3, 9 and 15) in a one- and
    # in a two-cycle gap; words 1 and 3 end in odd phases, where no gap can start
    met = {}
    for time, length in case.planned.items():
        for chain, row, symbol in word_ends(time):
            met.setdefault((chain, symbol, length), []).append(row)
    for chain in range(CHAINS):
        for symbol in (3, 9, 15):
            for length in (1, 2):
                expect((chain, symbol, length) in met, case,
                       "chain %d has no symbol %d in a %d-cycle gap" % (chain, symbol, length))
    print("  row ends in gaps  " + ", ".join("chain %d: %s" % (chain, "/".join(
        str(len(met[(chain, 15, length)])) for length in (1, 2))) for chain in range(CHAINS)))

    # the commit frames; phases 239 to 253 and the sample beats hold no stall point
    points = stall_points(first_reads(result.side.rows_in))
    steady = {time % FRAME_CYCLES for time in points if time >= FRAME_CYCLES}
    expect(not steady & set(range(COMMIT_PHASE - 1, 254)), case, "a stall point between phases 239 and 253")
    expect(not steady & sample_beat_phases(), case, "a stall point at a sample beat")
    for frame in (9, 17):
        found = sorted(case.planned[FRAME_CYCLES * frame + phase] for phase in (238, 254))
        expect(found == [1, 2], case, "commit frame %d has gaps %s" % (frame, found))
    in_pass = [time for time in case.planned if time // FRAME_CYCLES in (9, 17) and time % FRAME_CYCLES < 146]
    expect(len(in_pass) >= 4, case, "only %d gaps in the update passes" % len(in_pass))

    lengths = [length for _, length, _ in gaps]
    print("  %d gaps (%d planned), %s, %d stalled cycles" % (len(gaps), len(case.planned),
                                                               histogram_text(lengths), sum(lengths)))


# first_access

# Gaps by frame and phase, which leave every memory port idle for 1 to 300 cycles before the
# late row, and with it the engine, the reorder and the adaptation, resume.
FIRST_ACCESS_GAPS = ((1, 34, 1), (2, 66, 2), (3, 136, 3), (4, 254, 40), (6, 102, 300), (7, 170, 1),
                     (8, 16, 2), (9, 68, 2), (9, 202, 7), (11, 0, 5))

# the first write goes to accumulator 0, where ACC_INDEX points after reset
FIRST_ACCESS_WRITES = ((0, 2), (5, -2), (50, 1), (37, -2))


def first_access(name, seed):
    """START_ROWS 1, row 0 at edge 200 after four ignored rows, and every later row at the last
    edge that keeps the engine going."""
    rng = random.Random(seed)
    rows = 120 * 13 + 31
    first = first_reads(rows)
    points = stall_points(first)
    planned = {}
    for frame, phase, length in FIRST_ACCESS_GAPS:
        time = FRAME_CYCLES * frame + phase
        require(time in points, name, "phase %d is no stall point" % phase)
        planned[time] = length
    start_edges = [READY_EDGE]
    arrival, lengths = gap_arrivals(first, points, planned, start_edges)
    early = [READY_EDGE - 10, READY_EDGE - 7, READY_EDGE - 4, READY_EDGE - 1]
    edges = early + arrival
    writes = tuple((index, tap * ACC_UNIT + rng.randint(-ACC_UNIT // 2 + 1, ACC_UNIT // 2 - 1))
                   for index, tap in FIRST_ACCESS_WRITES)
    channel = Channel(SIXTEEN_QAM, noise=(20, 20, 60, 60))
    case = Case(name, "every row just in time after an idle port, gaps of 1 to 300 cycles", seed,
                Control(1, 9, 1), edges, channel.rows(rng, len(edges)), accumulator_writes=writes,
                check=check_first_access, accumulators=True, gap_list=True, short_idle=True)
    case.planned_gaps = plan_timeline(lengths, start_edges[-1] + 1, max(lengths))
    return case


def check_first_access(case, result):
    side = result.side
    expect(not side.overflow, case, "rows dropped")
    expect(result.gaps == case.planned_gaps, case, "gaps differ from the plan")
    expect(side.start_edge == READY_EDGE + 1, case, "engine starts at edge %d" % side.start_edge)
    expect(side.accepted_edges[0] == READY_EDGE, case, "row 0 not taken at edge 200")
    expect(result.registers["tap_updates"] >= 2, case, "no commit after the initial set")
    final = side.final_stall_cycle
    expect(result.gaps[-1][0] + result.gaps[-1][1] + 300 <= final, case, "a gap ends near the final stall")

    # each row: edges from its write to its first read, and idle cycles of the write port before it
    tight = []
    for row, edge in enumerate(side.accepted_edges):
        if row not in side.read_cycles:
            break
        idle = edge - side.accepted_edges[row - 1] - 1 if row else edge
        tight.append((side.read_cycles[row][0] - edge, idle))
    expect(sum(1 for lead, _ in tight if lead == 3) >= 100, case, "too few rows read at their first chance")
    expect(max(idle for _, idle in tight[1:]) >= 250, case, "no long idle span before a row")
    lengths = [length for _, length, _ in result.gaps]
    print("  %d rows read 3 edges after they were taken, %d gaps, %s" % (
        sum(1 for lead, _ in tight if lead == 3), len(lengths), histogram_text(lengths)))


# tile_lookahead

LOOKAHEAD_OFFSETS = (50, 34)
SWEEP_PERIOD = 8
TILE_SUBBLOCKS = 17
LOOKAHEAD_TRIES = 4000


class SweepWriter(Writer):
    """Writer whose enable gaps are set by the plan instead of drawn at random."""

    def __init__(self, rng):
        super().__init__(rng)
        self.pending = 0

    def gap(self):
        count = self.pending
        self.pending = 0
        for _ in range(count):
            self.add(Line(row_load=self.rng.getrandbits(1), row_start=self.rng.getrandbits(1),
                          row_next=self.rng.getrandbits(1), tap_load=self.rng.getrandbits(1),
                          tap_beat=self.rng.getrandbits(2)))
        self.statistics.disabled += count


def lookahead_taps(rng):
    """A strong look-ahead matrix and small other taps, which keeps z off the soft value's
    limits so that the look-ahead symbol shows in symbol 255."""
    lookahead = [rng.randint(-24, 24) if output == tap else rng.randint(-8, 8)
                 for output in range(COMPONENTS) for tap in range(COMPONENTS)]
    others = [rng.randint(-4, 4) for _ in range(32)]
    feedback = [rng.randint(-3, 3) for _ in range(16)]
    return lookahead + others + feedback


def wrong_lookaheads(rows, subblock):
    """Symbols that a tile could take for x[256] by mistake: symbol 0 of the warm-up row (taken
    with row_start), of the first new row (the previous sub-block's look-ahead), of the last row
    loaded, and zero."""
    first = ROWS_PER_SUBBLOCK * subblock
    return {"warm-up row": rows[first][0], "first new row": rows[first + 1][0],
            "last row": rows[first + SLOT_CYCLES - 1][0], "zero": (0, 0, 0, 0)}


def subblock_symbols(rows, subblock):
    first = ROWS_PER_SUBBLOCK * subblock
    return [symbol for row in rows[first:first + SLOT_CYCLES] for symbol in row] + [rows[first + SLOT_CYCLES][0]]


def choose_lookaheads(rng, rows, subblocks):
    """Picks each sub-block's taps and look-ahead symbol so that symbol 255 gives another soft
    value in every component with each wrong look-ahead."""
    tap_sets = []
    for subblock in range(subblocks):
        lookahead_row = rows[ROWS_PER_SUBBLOCK * subblock + SLOT_CYCLES]
        for _ in range(LOOKAHEAD_TRIES):
            taps = lookahead_taps(rng)
            lookahead_row[0] = tuple(rng.randint(-32, 31) for _ in range(COMPONENTS))
            symbols = subblock_symbols(rows, subblock)
            right = equalize_subblock(taps, symbols)[-1][2]
            if all(all(a != b for a, b in zip(right, equalize_subblock(taps, symbols[:-1] + [wrong])[-1][2]))
                   for wrong in wrong_lookaheads(rows, subblock).values()):
                break
        else:
            raise AssertionError("tile_lookahead: no look-ahead found for sub-block %d" % subblock)
        tap_sets.append(taps)
    return tap_sets


def tile_lookahead():
    """Back-to-back sub-blocks with row_next 50 and 34 cycles after row_start in turn. Sub-block
    k has a gap before every enabled cycle whose offset from its row_start is k modulo 8, one
    cycle long in sub-blocks 0 to 7 and 16 and two cycles in 8 to 15, and every row_next follows
    a gap too."""
    seed = 3838
    rng = random.Random(seed)
    writer = SweepWriter(rng)
    subblocks = TILE_SUBBLOCKS
    rows = [random_row(rng) for _ in range(ROWS_PER_SUBBLOCK * subblocks + 2)]
    tap_sets = choose_lookaheads(rng, rows, subblocks) + [random_taps(rng)]

    writer.reset()
    for _ in range(rng.randint(16, 24)):
        writer.cycle(Line())
    for beat in range(TAP_BEATS):
        writer.pending = 1 if beat == 0 else 0
        writer.cycle(tap_beat_line(tap_sets[0], beat))

    swept = {}
    lookahead_gaps = set()
    for subblock in range(subblocks):
        first = ROWS_PER_SUBBLOCK * subblock
        symbols = subblock_symbols(rows, subblock)
        results = equalize_subblock(tap_sets[subblock], symbols)
        lookahead = LOOKAHEAD_OFFSETS[subblock % 2]
        length = 2 if SWEEP_PERIOD <= subblock < 2 * SWEEP_PERIOD else 1
        for index in range(SUBBLOCK_SYMBOLS):
            line = Line()
            if index % SLOT_CYCLES == 0:
                slot = index // SLOT_CYCLES
                line = Line(row_load=1, row_start=int(slot == 0), row=pack_row(rows[first + slot]))
            elif index == lookahead:
                line = Line(row_next=1, row=pack_row(rows[first + SLOT_CYCLES]))
            elif index >= SUBBLOCK_SYMBOLS - TAP_BEATS:
                line = tap_beat_line(tap_sets[subblock + 1], index - (SUBBLOCK_SYMBOLS - TAP_BEATS))
            if index % SWEEP_PERIOD == subblock % SWEEP_PERIOD:
                writer.pending = length
                swept.setdefault(index, set()).add(length)
            if index == lookahead:
                writer.pending = max(writer.pending, 1 + subblock // 2 % 2)
                lookahead_gaps.add((lookahead, writer.pending))
            writer.cycle(line)
            if line.row_load:
                writer.expect_row([pack_soft_row([results[SLOT_CYCLES * slot + symbol][2]])
                                   for symbol in range(SYMBOLS_PER_ROW)])
            if line.row_start:
                writer.expect_sample(pack_sample(results, symbols))
        writer.statistics.subblocks += 1
        writer.statistics.soft_symbols += SUBBLOCK_SYMBOLS
    for _ in range(SOFT_LATENCY + SYMBOLS_PER_ROW + 8):
        writer.cycle(Line())

    writer.lines[0].check = 0
    require(all(swept.get(index) == {1, 2} for index in range(SUBBLOCK_SYMBOLS)),
            "tile_lookahead", "an offset without gaps of both lengths")
    require(lookahead_gaps == {(offset, length) for offset in LOOKAHEAD_OFFSETS for length in (1, 2)},
            "tile_lookahead", "row_next after gaps %s only" % sorted(lookahead_gaps))
    return writer


def write_tile_case(name, writer, directory):
    lines = writer.lines
    write_lines(directory / (name + "_cycles.hex"), [line.text() for line in lines])
    taken = [line for line in lines if line.enable and not line.reset]
    write_lines(directory / (name + "_rows.hex"),
                ["%096x" % line.row for line in taken if line.row_load or line.row_next])
    write_lines(directory / (name + "_taps.hex"), ["%024x" % line.beat_data for line in taken if line.tap_load])


def check_tile_lookahead(writer):
    soft_lines = sum(line.soft_valid for line in writer.lines if line.enable and not line.reset)
    sample_lines = sum(line.sample_valid for line in writer.lines if line.enable and not line.reset)
    require(soft_lines == TILE_SUBBLOCKS * SUBBLOCK_SYMBOLS and sample_lines == TILE_SUBBLOCKS * SAMPLE_BEATS,
            "tile_lookahead", "%d soft symbols and %d sample beats on enabled lines" % (soft_lines, sample_lines))
    print("  %d lines, %d disabled, %d soft symbols, %d sample beats" % (
        len(writer.lines), writer.statistics.disabled, soft_lines, sample_lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=Path, default=EXTRA_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    for case in (gate_enable_gap(), first_access("first_access", 4141), first_access("first_access_reset", 4242)):
        result = run(case, 3)
        write_top_case(case, result, arguments.directory)
        print("%-18s %6d cycles %5d rows  %s" % (case.name, result.meta[1] + result.meta[7], result.compare,
                                                 case.description))

    writer = tile_lookahead()
    check_tile_lookahead(writer)
    write_tile_case("tile_lookahead", writer, arguments.directory)
    print("%-18s %6d lines   back-to-back sub-blocks, look-ahead unlike the warm-up row, gap sweep"
          % ("tile_lookahead", len(writer.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
