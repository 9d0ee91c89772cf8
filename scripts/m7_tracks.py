#!/usr/bin/env python3
"""The M7 tracks kept for the neighbouring subcarriers stay free in dfe_top and open in its abstract."""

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
parser.add_argument("--lef", help="abstract of dfe_top, judged against the database")
parser.add_argument("--list", type=int, default=20, help="violations to print")
arguments = parser.parse_args()

for path in [arguments.database] + ([arguments.lef] if arguments.lef else []):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file at {path}")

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
die = block.getDieArea()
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
widest_spacing = m7.getSpacing(10 * die.dx(), 10 * die.dy())


def um(value):
    return f"{value / microns:.3f}"


def corners(box, x=0, y=0):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def reserved_track(box):
    """First reserved track whose strip the box (x0, y0, x1, y1) overlaps, or None."""
    index = bisect.bisect_right(reserved, box[0] - half_width)
    if index < len(reserved) and reserved[index] - half_width < box[2]:
        return reserved[index]
    return None


def via_boxes(via, x, y):
    return [corners(box, x, y) for box in via.getBoxes() if box.getTechLayer() == m7]


# signal wires and vias on M7
violations = []
shapes = 0
routed_nets = 0
block_shapes = []
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                block_shapes += via_boxes(box.getTechVia() or box.getBlockVia(), x, y)
            elif box.getTechLayer() == m7:
                block_shapes.append(corners(box))
    if supply:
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
                x, y = shape.getViaXY()
                boxes = via_boxes(shape.getTechVia() or shape.getVia(), x, y)
                kind = "via"
            else:
                boxes = [corners(shape)] if shape.getTechLayer() == m7 else []
                kind = "wire"
            for box in boxes:
                shapes += 1
                block_shapes.append(box)
                track = reserved_track(box)
                if track is not None:
                    violations.append((net.getName(), kind, track, box))

# block pins on M7
for terminal in block.getBTerms():
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() != m7:
                continue
            block_shapes.append(corners(box))
            if terminal.getSigType() in ("POWER", "GROUND"):
                continue
            shapes += 1
            track = reserved_track(corners(box))
            if track is not None:
                violations.append((terminal.getName(), "pin", track, corners(box)))

# The flow's obstructions must stand on exactly these tracks, or the rule here
# and the flow's have drifted apart.
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        blocked.add((box.xMin() + box.xMax()) // 2)
unblocked = [x for x in reserved if x not in blocked]

if routed_nets == 0:
    fail(f"{arguments.database} holds no routed signal net")

print(f"m7_tracks: {arguments.database}")
print(f"{len(reserved)} of {len(tracks)} M7 tracks reserved, each {um(2 * half_width)} um wide")
print(f"{len(reserved) - len(unblocked)} of them under the flow's obstruction")
print(f"{shapes} signal shapes on M7 in {routed_nets} routed nets")
for name, kind, track, box in violations[:arguments.list]:
    print(f"{kind} of {name} on the reserved track at x = {um(track)} um ({' '.join(um(value) for value in box)})")
if unblocked:
    print(f"{len(unblocked)} reserved tracks have no obstruction, the first at x = {um(unblocked[0])} um")
if violations:
    print(f"{len(violations)} signal shapes on reserved M7 tracks")
failed = bool(unblocked or violations)
if not arguments.lef:
    print("M7 TRACKS FAIL" if failed else "M7 TRACKS PASS")
    sys.exit(1 if failed else 0)


# obstructions and pin shapes of the abstract, by layer
def lef_statements(path):
    """Statements of a LEF file as token lists. Block openers such as PIN and END
    carry no semicolon, so they are split off by their keywords."""
    with open(path) as channel:
        text = "\n".join(line.split("#", 1)[0] for line in channel)
    words = text.replace(";", " ; ").split()
    statement = []
    index = 0
    while index < len(words):
        word = words[index]
        if not statement and word in ("PORT", "OBS", "UNITS"):
            yield [word]
        elif not statement and word in ("MACRO", "PIN", "END") and index + 1 < len(words):
            if words[index + 1] in ("MACRO", "PIN", "PORT", "OBS", "END", ";"):
                yield [word]
            else:
                yield [word, words[index + 1]]
                index += 1
        elif word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
        index += 1
    if statement:
        fail(f"{path} ends inside a statement: {' '.join(statement)}")


def lef_number(word, statement):
    try:
        return round(float(word) * microns)
    except ValueError:
        fail(f"cannot read {' '.join(statement)} in {arguments.lef}")


macro_name = block.getName()
size = None
origin = (0, 0)
pins = {}
obstructions = {}
units = None
context = []
layer = None
rule_width = None
current_pin = None
for statement in lef_statements(arguments.lef):
    keyword = statement[0]
    where = context[-1] if context else "LIBRARY"
    if keyword == "END":
        if not context:
            if statement[1:] == ["LIBRARY"]:
                break
            fail(f"{arguments.lef}: END {' '.join(statement[1:])} outside any block")
        context.pop()
        layer = None
        continue
    if where == "LIBRARY":
        if keyword == "MACRO":
            context.append("MACRO" if statement[1] == macro_name else "OTHER")
        elif keyword == "UNITS" and len(statement) == 1:
            context.append("UNITS")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            pass
        else:
            fail(f"cannot read '{' '.join(statement)}' in {arguments.lef}")
    elif where == "UNITS":
        if statement[:2] == ["DATABASE", "MICRONS"]:
            units = int(statement[2])
    elif where == "OTHER":
        if keyword in ("PIN", "OBS", "PORT"):
            context.append("OTHER")
    elif where == "MACRO":
        if keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
            size = (lef_number(statement[1], statement), lef_number(statement[3], statement))
        elif keyword == "ORIGIN" and len(statement) == 3:
            origin = (lef_number(statement[1], statement), lef_number(statement[2], statement))
        elif keyword == "PIN":
            current_pin = pins.setdefault(statement[1], {"use": None, "rects": []})
            context.append("PIN")
        elif keyword == "OBS":
            context.append("OBS")
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
            pass
        else:
            fail(f"cannot read '{' '.join(statement)}' in the macro of {arguments.lef}")
    elif where == "PIN":
        if keyword == "PORT":
            context.append("PORT")
        elif keyword == "USE":
            current_pin["use"] = statement[1]
        elif keyword in ("DIRECTION", "SHAPE", "PROPERTY", "NETEXPR", "MUSTJOIN", "TAPERRULE") or keyword.startswith("ANTENNA"):
            pass
        else:
            fail(f"cannot read '{' '.join(statement)}' in a pin of {arguments.lef}")
    elif where in ("PORT", "OBS"):
        if keyword == "LAYER":
            layer = statement[1]
            rule_width = None
            if len(statement) == 4 and statement[2] == "DESIGNRULEWIDTH":
                rule_width = lef_number(statement[3], statement)
            elif len(statement) != 2:
                fail(f"cannot read '{' '.join(statement)}' in {arguments.lef}")
        elif keyword == "RECT" and layer is not None:
            values = statement[3:] if len(statement) > 1 and statement[1] == "MASK" else statement[1:]
            if len(values) != 4:
                fail(f"cannot read '{' '.join(statement)}' in {arguments.lef}")
            x0, y0, x1, y1 = (lef_number(value, statement) for value in values)
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if where == "OBS":
                obstructions.setdefault(layer, []).append((rect, rule_width))
            else:
                current_pin["rects"].append((layer, rect))
        else:
            # a via or polygon in the abstract would need its own reading, so it is not judged
            fail(f"cannot judge '{' '.join(statement)}' in {arguments.lef}")

if context:
    fail(f"{arguments.lef} ends inside a {context[-1]} block")
if size is None:
    fail(f"{arguments.lef} has no macro {macro_name} with a SIZE")
if units is not None and units != microns:
    fail(f"{arguments.lef} has {units} units a micron, the database {microns}")
if origin != (0, 0) or (die.xMin(), die.yMin()) != (0, 0):
    fail("the abstract and the die must both have their origin at (0, 0)")

print()
print(f"m7_tracks: {arguments.lef}")
if size != (die.dx(), die.dy()):
    print(f"abstract is {um(size[0])} by {um(size[1])} um, the die {um(die.dx())} by {um(die.dy())} um")
    failed = True

# A master's own M7 shapes would have to be transformed into the die, which this
# check does not do, so a master that has any is refused.
for master in {instance.getMaster().getName(): instance.getMaster() for instance in block.getInsts()}.values():
    geometry = list(master.getObstructions())
    for terminal in master.getMTerms():
        for pin in terminal.getMPins():
            geometry += list(pin.getGeometry())
    if any(box.getTechLayer() == m7 for box in geometry):
        fail(f"master {master.getName()} has M7 shapes, which the check does not place")

# The chip's bus is a minimum-width wire centred on a reserved track over the
# whole die. Every M7 obstruction and pin of the abstract must keep the spacing
# that the rules give for its width, or its DESIGNRULEWIDTH, from that wire.
m7_shapes = list(obstructions.get("M7", []))
for pin in pins.values():
    m7_shapes += [(rect, None) for layer_name, rect in pin["rects"] if layer_name == "M7"]
m7_shapes.sort()
starts = [rect[0] for rect, _ in m7_shapes]
widest = max((rect[2] - rect[0] for rect, _ in m7_shapes), default=0)


def nearby(x0, x1):
    first = bisect.bisect_left(starts, x0 - widest)
    last = bisect.bisect_left(starts, x1)
    return [m7_shapes[index] for index in range(first, last) if m7_shapes[index][0][2] > x0]


closed = []
for track in reserved:
    left = track - half_width
    right = track + half_width
    for rect, rule in nearby(left - widest_spacing, right + widest_spacing):
        width = rule if rule is not None else min(rect[2] - rect[0], rect[3] - rect[1])
        run = min(rect[3], die.yMax()) - max(rect[1], die.yMin())
        if run <= 0:
            continue
        spacing = m7.getSpacing(max(width, m7.getWidth()), run)
        if rect[0] < right + spacing and rect[2] > left - spacing:
            closed.append((track, rect, spacing))
            break
print(f"{len(reserved) - len(closed)} of {len(reserved)} reserved tracks open to a {um(m7.getWidth())} um wire "
      f"over the die, against {len(m7_shapes)} M7 obstructions and pin shapes")
for track, rect, spacing in closed[:arguments.list]:
    print(f"reserved track at x = {um(track)} um closed by ({' '.join(um(value) for value in rect)}), "
          f"spacing {um(spacing)} um")
if closed:
    failed = True


# Every M7 shape of the block must lie under the abstract's M7 obstructions or
# pins, or a chip wire on a track that the block uses would short to it.
def covered(box):
    pieces = []
    for rect, _ in nearby(box[0], box[2]):
        piece = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            pieces.append(piece)
    xs = sorted({box[0], box[2]} | {piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    ys = sorted({box[1], box[3]} | {piece[1] for piece in pieces} | {piece[3] for piece in pieces})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in pieces):
                return False
    return True


exposed = [box for box in block_shapes if not covered(box)]

print(f"{len(block_shapes) - len(exposed)} of {len(block_shapes)} M7 shapes of the block under the abstract's "
      f"obstructions and pins")
for box in exposed[:arguments.list]:
    print(f"M7 shape ({' '.join(um(value) for value in box)}) of the block lies open in the abstract")
if exposed:
    failed = True

# The obstructions are drawn as minimum-width wires, so the abstract is only true if
# every real M7 shape keeps the spacing that its own width needs from a chip wire on a
# reserved track.
crowding = []
for box in block_shapes:
    width = min(box[2] - box[0], box[3] - box[1])
    spacing = m7.getSpacing(max(width, m7.getWidth()), box[3] - box[1])
    index = bisect.bisect_left(reserved, box[0] - half_width - spacing)
    while index < len(reserved) and reserved[index] - half_width - spacing < box[2]:
        track = reserved[index]
        if box[0] < track + half_width + spacing and box[2] > track - half_width - spacing:
            crowding.append((track, box, spacing))
            break
        index += 1
print(f"{len(block_shapes) - len(crowding)} of {len(block_shapes)} M7 shapes of the block keep their spacing "
      f"from a chip wire on every reserved track")
for track, box, spacing in crowding[:arguments.list]:
    print(f"M7 shape ({' '.join(um(value) for value in box)}) of the block is within {um(spacing)} um "
          f"of the reserved track at x = {um(track)} um")
if crowding:
    failed = True

# The chip feeds the block at bumps on its M9 straps, so each supply net must
# have its pin on every M9 strap of its net and on no other layer.
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    name = net.getName()
    straps = [corners(box) for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M9"]
    pin = pins.get(name)
    if pin is None:
        print(f"no pin {name} in the abstract")
        failed = True
        continue
    if pin["use"] != net.getSigType():
        print(f"pin {name} has USE {pin['use']}, the net is {net.getSigType()}")
        failed = True
    layers = sorted({layer_name for layer_name, _ in pin["rects"]})
    on_m9 = {rect for layer_name, rect in pin["rects"] if layer_name == "M9"}
    missing = [strap for strap in straps if strap not in on_m9]
    print(f"pin {name}: {len(on_m9)} shapes on M9, {len(straps)} M9 straps in the database, "
          f"layers {' '.join(layers) or 'none'}")
    if not straps or missing or layers != ["M9"]:
        if missing:
            print(f"{len(missing)} M9 straps of {name} have no pin, the first "
                  f"({' '.join(um(value) for value in missing[0])})")
        if not straps:
            print(f"{name} has no M9 strap in the database")
        if layers != ["M9"]:
            print(f"pin {name} is not on M9 alone")
        failed = True

print("M7 TRACKS FAIL" if failed else "M7 TRACKS PASS")
sys.exit(1 if failed else 0)
