#!/usr/bin/env python3
"""Release 2.0 targets against the release 1.2 baseline, from the JSON of power.sh and unit_cells.py."""

import argparse
import json
import sys

# the specification's targets (section Release 2.0, Targets)
POWER_CUT = 0.10
EDGE_CUT = 0.40
TILE_HOLD = 100
TOP_HOLD = 2200
BUS_REPEATERS = 3200
SPARE_SHARE = (0.008, 0.015)

# buffers that serve the row and tap buses, as unit_cells.py names what they serve, and the
# planned repeaters of broadcast.tcl, which also repeat the enable
BUS_LABELS = ("tile row_data", "tile tap_data")
BUS_PREFIXES = ("broadcast_",)
# the ECO's hold buffers at endpoint pins, which unit_cells.py counts as other
HOLD_PREFIXES = ("eco_hold_",)

rows = []
failures = []


def fail(message):
    print(f"release_targets: {message}")
    print("TARGETS FAIL")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def figure(data, *keys):
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail(f"no {'.'.join(keys)} in {data.get('script', 'the summary')} of build {data.get('build', '?')}")
        value = value[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{'.'.join(keys)} is not a number")
    return value


def judge(name, before, after, bound, met):
    rows.append((name, before, after, bound, "met" if met else "MISSED"))
    if not met:
        failures.append(name)


def hold_cells(level):
    count = figure(level, "hold_buffers", "cells")
    return count + sum(cells for name, cells in level.get("other_names", {}).items() if name.startswith(HOLD_PREFIXES))


def bus_repeaters(level):
    served = level.get("served", {}).get("placement_repair_buffers")
    if served is None:
        fail("no placement repair buffers by what they serve")
    count = sum(served.get(label, 0) for label in BUS_LABELS)
    count += sum(cells for name, cells in level.get("other_names", {}).items() if name.startswith(BUS_PREFIXES))
    return count


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("baseline_power")
parser.add_argument("power")
parser.add_argument("baseline_cells")
parser.add_argument("cells")
arguments = parser.parse_args()

base_power = load(arguments.baseline_power)
power = load(arguments.power)
base_cells = load(arguments.baseline_cells)
cells = load(arguments.cells)

# same window and corner
for key in ("test", "from_ns", "to_ns", "cycles"):
    if base_power.get("window", {}).get(key) != power.get("window", {}).get(key):
        fail(f"the workload windows differ in {key}: {base_power.get('window')} against {power.get('window')}")
if base_power.get("corner") != power.get("corner"):
    fail("the two power runs are at different corners")

before = figure(base_power, "totals", "block_standard_cells")
after = figure(power, "totals", "block_standard_cells")
judge("standard-cell power of the block (mW)", f"{before:.3f}", f"{after:.3f}",
      f"at most {before * (1 - POWER_CUT):.3f}", after <= before * (1 - POWER_CUT))

before = figure(base_power, "macro_clock_edges", "edges")
after = figure(power, "macro_clock_edges", "edges")
if figure(power, "macro_clock_edges", "pins") != figure(base_power, "macro_clock_edges", "pins"):
    fail("the two runs count a different number of memory clock pins")
judge("memory clock-pin edges", f"{before:,}", f"{after:,}", f"at most {before * (1 - EDGE_CUT):,.0f}",
      after <= before * (1 - EDGE_CUT))

for name in ("dfe_tile", "dfe_top"):
    if name not in base_cells.get("levels", {}) or name not in cells.get("levels", {}):
        fail(f"no counts of {name}")
tile_before, tile = base_cells["levels"]["dfe_tile"], cells["levels"]["dfe_tile"]
top_before, top = base_cells["levels"]["dfe_top"], cells["levels"]["dfe_top"]

after = hold_cells(tile)
judge("hold cells a tile", hold_cells(tile_before), after, f"at most {TILE_HOLD}", after <= TILE_HOLD)
after = hold_cells(top)
judge("hold cells at the top", hold_cells(top_before), after, f"at most {TOP_HOLD}", after <= TOP_HOLD)
after = bus_repeaters(top)
judge("row and tap bus repeaters at the top", bus_repeaters(top_before), after, f"at most {BUS_REPEATERS}",
      after <= BUS_REPEATERS)

for name, level in (("tile", tile), ("top", top)):
    spares = figure(level, "spare_cells", "cells")
    placed = figure(level, "placed_cells")
    share = spares / (placed - spares)
    judge(f"spare cells, {name}", 0, f"{spares} ({share:.2%})",
          f"{SPARE_SHARE[0]:.1%} to {SPARE_SHARE[1]:.1%} of the other placed cells",
          SPARE_SHARE[0] <= share <= SPARE_SHARE[1])

print(f"release 2.0 ({power.get('build')}, {cells.get('build')}) against release 1.2 "
      f"({base_power.get('build')}, {base_cells.get('build')})")
print(f"{'target':<40}{'1.2':>12}{'2.0':>18}  {'bound':<44}verdict")
for name, before, after, bound, verdict in rows:
    print(f"{name:<40}{str(before):>12}{str(after):>18}  {bound:<44}{verdict}")
if failures:
    print(f"release_targets: missed {', '.join(failures)}")
    print("TARGETS FAIL")
    sys.exit(1)
print("TARGETS PASS")
