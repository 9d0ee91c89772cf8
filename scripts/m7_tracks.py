#!/usr/bin/env python3
"""No signal wire, via or pin of dfe_top on the M7 tracks kept for the neighbouring subcarriers."""

import argparse
import bisect
import os
import sys


def fail(message):
    print(f"m7_tracks: {message}")
    print("M7 TRACKS FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", help="routed database (.odb) of dfe_top")
parser.add_argument("--list", type=int, default=20, help="violations to print")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database) or os.path.getsize(arguments.database) == 0:
    fail(f"no database at {arguments.database}")

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD, so run again there.
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{arguments.database} holds no block")
block = chip.getBlock()
microns = block.getDbUnitsPerMicron()
m7 = database.getTech().findLayer("M7")
if m7 is None:
    fail("the technology has no M7")

# The top's flow keeps every third track of the M7 grid free, from the first
# one, with an obstruction one wire wide over the whole die.
grid = block.findTrackGrid(m7)
if grid is None or not grid.getGridX():
    fail("the database has no M7 track grid")
tracks = list(grid.getGridX())
reserved = sorted(tracks[0::3])
half_width = m7.getWidth() // 2


def reserved_track(box):
    """First reserved track whose strip the box (x0, y0, x1, y1) overlaps, or None."""
    index = bisect.bisect_right(reserved, box[0] - half_width)
    if index < len(reserved) and reserved[index] - half_width < box[2]:
        return reserved[index]
    return None


def corners(box, x=0, y=0):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


# signal wires and vias on M7
violations = []
shapes = 0
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [corners(box, x, y) for box in via.getBoxes() if box.getTechLayer() == m7]
                kind = "via"
            else:
                boxes = [corners(shape)] if shape.getTechLayer() == m7 else []
                kind = "wire"
            for box in boxes:
                shapes += 1
                track = reserved_track(box)
                if track is not None:
                    violations.append((net.getName(), kind, track, box))

# block pins on M7
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() != m7:
                continue
            shapes += 1
            track = reserved_track(corners(box))
            if track is not None:
                violations.append((terminal.getName(), "pin", track, corners(box)))

# The flow's obstructions must stand on exactly these tracks, or the rule here
# and the flow's have drifted apart.
die = block.getDieArea()
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        blocked.add((box.xMin() + box.xMax()) // 2)
unblocked = [x for x in reserved if x not in blocked]

if routed_nets == 0:
    fail(f"{arguments.database} holds no routed signal net")

print(f"m7_tracks: {arguments.database}")
print(f"{len(reserved)} of {len(tracks)} M7 tracks reserved, each {2 * half_width / microns:.3f} um wide")
print(f"{len(reserved) - len(unblocked)} of them under the flow's obstruction")
print(f"{shapes} signal shapes on M7 in {routed_nets} routed nets")
for name, kind, track, box in violations[:arguments.list]:
    print(f"{kind} of {name} on the reserved track at x = {track / microns:.3f} um "
          f"({' '.join(f'{value / microns:.3f}' for value in box)})")
if unblocked:
    print(f"{len(unblocked)} reserved tracks have no obstruction, the first at x = {unblocked[0] / microns:.3f} um")
if violations:
    print(f"{len(violations)} signal shapes on reserved M7 tracks")
if unblocked or violations:
    print("M7 TRACKS FAIL")
    sys.exit(1)
print("M7 TRACKS PASS")
