#!/usr/bin/env python3
"""Writes the vectors of the input margin bench in tests/extra/margin/ from the reference model."""

import argparse
import random
import sys
from pathlib import Path

from dfe import Control, pack_row
from feeder import BUFFER_ROWS, READY_EDGE, InputSide
from make_cases import (ROW_MARGIN, SIXTEEN_QAM, Case, Channel, certain_rows, expect, run, unsafe_end,
                        valid_list)

MARGIN_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "extra" / "margin"
HEADER = "// Written by model/make_margin_cases.py\n"
SEED = 2121
PHASES = 15
FIRST_ROW_EDGE = READY_EDGE
ROW_LIMIT = 400

# START_ROWS and the rows that the input runs ahead of the nominal pattern, 21 - START_ROWS
MARGINS = ((21, 0), (1, 20), (4, 17), (19, 2))


def margin_edges(start_rows, lead, phase, count):
    """Row n at edge 200 + floor((32n + p) / 15) up to the start, and at the edge of row
    n - lead after it, one row an edge at most."""
    edges = []
    for row in range(count):
        nominal = row if row < start_rows else row - lead
        edge = FIRST_ROW_EDGE + (32 * nominal + phase) // 15
        edges.append(max(edge, edges[-1] + 1) if edges else edge)
    return edges


def peak(side):
    """First edge after which the occupancy is 128, and the oldest row still needed there."""
    edge = side.occupancy.index(BUFFER_ROWS)
    return edge, side.oldest[edge]


def full_takes(side):
    """Rows taken at an occupancy of 128, in the cycle of the oldest row's own slot."""
    return [(edge, row, side.oldest[edge]) for row, edge in enumerate(side.accepted_edges)
            if side.occupancy[edge] == BUFFER_ROWS]


def shortest_count(start_rows, lead, phase):
    """Fewest rows whose case reaches the peak, sends a row after the peak is reached, and
    compares the oldest row at the peak and the oldest row of every row taken at 128."""
    for count in range(BUFFER_ROWS, ROW_LIMIT):
        side = InputSide(valid_list(margin_edges(start_rows, lead, phase, count)), start_rows)
        if side.overflow or unsafe_end(side) or BUFFER_ROWS not in side.occupancy:
            continue
        if side.accepted_edges[-1] < peak(side)[0]:
            continue
        compare = certain_rows(side.final_engine_time, side.rows_in, ROW_MARGIN)
        needed = [peak(side)[1]] + [oldest for _, _, oldest in full_takes(side)]
        if compare > max(needed):
            return count
    raise ValueError("START_ROWS %d, %d ahead, phase %d: no case within %d rows"
                     % (start_rows, lead, phase, ROW_LIMIT))


def check_margin(case, result):
    side = result.side
    expect(not side.overflow, case, "rows dropped")
    expect(side.rows_in == len(case.edges), case, "rows not taken")
    expect(max(side.occupancy) == BUFFER_ROWS, case, "occupancy peaks at %d" % max(side.occupancy))
    expect(result.stalls_before_end == 0, case, "engine stalled")


def margin_cases(rows):
    cases = []
    for start_rows, lead in MARGINS:
        for phase in range(PHASES):
            count = shortest_count(start_rows, lead, phase)
            name = "margin_%d_%d" % (start_rows, phase)
            text = "START_ROWS %d, %d rows ahead, phase %d" % (start_rows, lead, phase)
            case = Case(name, text, SEED, Control(1, 8, start_rows),
                        margin_edges(start_rows, lead, phase, count), rows[:count], check=check_margin)
            case.lead = lead
            case.phase = phase
            cases.append(case)
    return cases


def write_lines(path, lines):
    path.write_text(HEADER + "".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=Path, default=MARGIN_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    # Every case plays a prefix of the same rows, so the rows and the output are written once.
    rng = random.Random(SEED)
    rows = Channel(SIXTEEN_QAM).rows(rng, ROW_LIMIT)
    output = []
    longest = 0
    table = []
    meta = []
    edges = []
    for case in margin_cases(rows):
        result = run(case, 3)
        soft_rows = result.model.soft_rows[:result.compare]
        shared = min(len(output), len(soft_rows))
        expect(soft_rows[:shared] == output[:shared], case, "output differs from the other cases")
        output += soft_rows[shared:]

        side = result.side
        peak_edge, peak_oldest = peak(side)
        takes = full_takes(side)
        table.append("%08x%08x%08x%08x" % (case.control.start_rows, case.lead, case.phase,
                                           takes[0][0] if takes else 0))
        meta += ["%08x" % word for word in result.meta]
        edges += ["%08x" % edge for edge in case.edges]
        longest = max(longest, len(case.edges))
        first = "row %d at edge %d" % (takes[0][1], takes[0][0]) if takes else "none"
        print("%-13s %5d cycles %4d rows %4d compared  peak at edge %d with row %d oldest, first row taken at 128: %s"
              % (case.name, result.meta[1] + result.meta[7], len(case.edges), result.compare, peak_edge,
                 peak_oldest, first))

    write_lines(arguments.directory / "margin_cases.hex", table)
    write_lines(arguments.directory / "margin_meta.hex", meta)
    write_lines(arguments.directory / "margin_edges.hex", edges)
    write_lines(arguments.directory / "margin_rows.hex", ["%096x" % pack_row(row) for row in rows[:longest]])
    write_lines(arguments.directory / "margin_out.hex", ["%080x" % row for row in output])
    return 0


if __name__ == "__main__":
    sys.exit(main())
