# Floorplan and scan targets of a placed dfe_top or dfe_tile database.

import bisect
import math
import os
import re
import sys
from collections import defaultdict

import odb

CHANNEL_MAX = 12.0
TOP_ASPECT = 2.0
TILE_ASPECT = 1.5
TILE_UTILIZATION = 0.58
# frozen outline (specification, section RTL freeze), which release 2.0 keeps
TILE_DIE = (91.044, 60.480)
MEMORY_SPACING = 1.5
MEMORIES = {"fakeregfile_128x64": 11, "fakeram_256x128": 1, "fakeram7_64x28": 1}
UPRIGHT = ("R0", "MY")
TOP_CHAINS = {"clk": range(16, 20), "reg_clk": range(20, 21)}
TILE_CHAINS = 2
ASYNC_PORTS = ("rst_n", "reg_rst_n")
INSERTED = re.compile(r"^(place|wire|input|output|rebuffer|split|clone|hold|fanout|clkbuf|delay)\d+$")
# Spare cells for metal-only changes are not synthesized logic, and their flops hold the
# clock low and are on no chain.
SPARE = re.compile(r"^spare_")

failures = []


def fail(message):
    failures.append(message)
    print("floorplan_check: FAIL " + message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def layer_number(self, name):
        return self.tech.findLayer(name).getRoutingLevel()


# netlist tracing, through buffers, inverters and clock gates

def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("inst", iterm.getInst())
    return None


def source_of(net):
    seen = 0
    while seen < 64:
        seen += 1
        driver = driver_of(net)
        if driver is None or driver[0] == "port":
            return driver
        inst = driver[1]
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return driver
    return None


def source_pin(net):
    """The output pin that drives a net, through buffers and inverters."""
    for _ in range(64):
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None) if net else None
        if driver is None:
            return None
        if not re.match(r"^(BUF|INV|HB)", driver.getInst().getMaster().getName()):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


def clock_of(inst):
    pin = inst.findITerm("CLK")
    source = source_of(pin.getNet()) if pin else None
    return source[1] if source and source[0] == "port" else None


def first_stage(inst):
    own_clock = clock_of(inst)
    pending = [inst.findITerm("D").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() in ASYNC_PORTS for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getMaster().isSequential():
                if driver.findITerm("CLK") and clock_of(driver) != own_clock:
                    return True
                continue
            pending += [pin.getNet() for pin in driver.getITerms() if pin.isInputSignal()]
    return False


def load_pins(net, pin_name):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == pin_name]


def next_stage(net, scan_out, depth=0):
    """The scan flop or the scan_out port that a chain net reaches, through buffers."""
    if scan_out.getName() in [bterm.getName() for bterm in net.getBTerms()]:
        return "end"
    loads = load_pins(net, "SI")
    if len(loads) > 1:
        return None
    if loads:
        return loads[0].getInst()
    # Hold repair strings up to ten buffers between two scan flops.
    if depth < 32:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    found = next_stage(output.getNet(), scan_out, depth + 1)
                    if found is not None:
                        return found
    return None


def trace_chain(layout, chain):
    """Flops from scan_in[chain] to scan_out[chain], or None with a failure."""
    scan_in = layout.block.findBTerm("scan_in[%d]" % chain)
    scan_out = layout.block.findBTerm("scan_out[%d]" % chain)
    if scan_in is None or scan_out is None:
        fail("chain %d has no scan_in or scan_out port" % chain)
        return None
    net = scan_in.getNet()
    flops = []
    seen = set()
    while True:
        stage = next_stage(net, scan_out) if net is not None else None
        if stage == "end":
            return flops
        if stage is None:
            fail("chain %d is open after %d flops" % (chain, len(flops)))
            return None
        if stage.getId() in seen:
            fail("chain %d loops at %s" % (chain, stage.getName()))
            return None
        seen.add(stage.getId())
        flops.append(stage)
        net = stage.findITerm("QN").getNet()


def check_chain_set(flops_by_chain, every_flop):
    stitched = defaultdict(int)
    for chain, flops in flops_by_chain.items():
        for flop in flops:
            stitched[flop.getName()] += 1
    for name in every_flop:
        if stitched.get(name, 0) != 1:
            fail("flop %s is on %d chains" % (name, stitched.get(name, 0)))
    lengths = [len(flops) for flops in flops_by_chain.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains %s are unbalanced: %s flops" % (sorted(flops_by_chain), lengths))


# The engine's copy of reg_rst_n asserts asynchronously, and no scan flop has an
# asynchronous reset, so flow/common/scan_swap.tcl keeps its two flops off the chains.
UNSCANNED = re.compile(r"^u_engine_reset_to_port\.stage[12]\b")


def check_flops_have_scan(layout):
    flops = []
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        if UNSCANNED.match(inst.getName()) or SPARE.match(inst.getName()):
            continue
        if not master.getName().startswith("SDF"):
            fail("flop %s (%s) has no scan" % (inst.getName(), master.getName()))
        else:
            flops.append(inst)
    return flops


def check_supplies(layout):
    unconnected = 0
    for inst in layout.block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected += 1
                if unconnected <= 5:
                    fail("%s/%s is not on a supply net" % (inst.getName(), iterm.getMTerm().getName()))
    if unconnected > 5:
        fail("%d supply pins in all are unconnected" % unconnected)


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())


def check_routing_layers(layout, settings, top_layer, supply_layers):
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        fail("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    if settings.get("MIN_ROUTING_LAYER") != "M2":
        fail("MIN_ROUTING_LAYER is %s, not M2" % settings.get("MIN_ROUTING_LAYER"))
    top_level = layout.layer_number(top_layer)
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    fail("pin %s is on %s" % (bterm.getName(), box.getTechLayer().getName()))
    supply_seen = defaultdict(set)
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_seen[net.getName()].add(box.getTechLayer().getName())
            continue
        for layer in wire_layers(net):
            if layout.layer_number(layer) > top_level:
                fail("signal net %s is routed on %s" % (net.getName(), layer))
                break
    for net_name, layers in supply_seen.items():
        for layer in layers:
            if layout.layer_number(layer) > layout.layer_number(supply_layers[-1]):
                fail("%s has straps on %s, above %s" % (net_name, layer, supply_layers[-1]))
        for layer in supply_layers:
            if layer not in layers:
                fail("%s has no straps on %s" % (net_name, layer))
    return supply_seen


def signal_pin_boxes(layout, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        boxes += list(bpin.getBoxes())
    return boxes


def pin_edge(layout, box):
    die = layout.die
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def check_pins_inside(layout, boxes, name):
    die = layout.die
    for box in boxes:
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            fail("pin %s sticks out of the die" % name)
            return


def memory_pin_side(inst):
    box = inst.getBBox()
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        centre = (pin.xMin() + pin.xMax()) / 2
        if centre - box.xMin() < box.xMax() - centre:
            west += 1
        else:
            east += 1
    if west and not east:
        return "west"
    if east and not west:
        return "east"
    return "both"


def overlap_x(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax()


def gap_between(a, b):
    dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
    dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
    return math.hypot(dx, dy)


def standard_cells(layout):
    cells = []
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
            continue
        cells.append(inst)
    return cells


def area_of(layout, insts):
    return sum(layout.um(i.getMaster().getWidth()) * layout.um(i.getMaster().getHeight()) for i in insts)


def check_top(layout, settings):
    um = layout.um
    die = layout.die
    width, height = um(die.dx()), um(die.dy())
    print("floorplan_check: die %.3f x %.3f um" % (width, height))
    if abs(width / height - TOP_ASPECT) > 0.01:
        fail("die is %.3f x %.3f um, not %g:1" % (width, height, TOP_ASPECT))

    # tiles
    tiles = sorted([i for i in layout.block.getInsts() if i.getMaster().getName() == "dfe_tile"],
                   key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())])
    if len(tiles) != 8:
        fail("%d dfe_tile instances, not 8" % len(tiles))
        return
    north = sorted([t for t in tiles if t.getBBox().yMax() == die.yMax()], key=lambda t: t.getBBox().xMin())
    south = sorted([t for t in tiles if t.getBBox().yMin() == die.yMin()], key=lambda t: t.getBBox().xMin())
    if len(north) != 4 or len(south) != 4:
        fail("tiles are not in two rows of four on the north and south edges (%d, %d)" % (len(north), len(south)))
        return
    for row, orient, name in ((north, "R0", "north"), (south, "MX", "south")):
        for tile in row:
            if tile.getOrient() != orient:
                fail("%s tile %s is %s, not %s" % (name, tile.getName(), tile.getOrient(), orient))
            if tile.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail("tile %s is %s, not fixed" % (tile.getName(), tile.getPlacementStatus()))
            box = tile.getBBox()
            facing = box.yMin() if name == "north" else box.yMax()
            for iterm in tile.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                if min(abs(pin.yMin() - facing), abs(pin.yMax() - facing)) > layout.dbu // 2:
                    fail("tile %s pin %s does not face the spine" % (tile.getName(), iterm.getMTerm().getName()))
                    break
        for left, right in zip(row, row[1:]):
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            if channel > CHANNEL_MAX + 0.0005 or channel <= 0:
                fail("channel of %.3f um between %s and %s" % (channel, left.getName(), right.getName()))
    for upper, lower in zip(north, south):
        if upper.getBBox().xMin() != lower.getBBox().xMin():
            fail("tiles %s and %s are not in one column" % (upper.getName(), lower.getName()))
    spine_low, spine_high = south[0].getBBox().yMax(), north[0].getBBox().yMin()
    channels = [(a.getBBox().xMax(), b.getBBox().xMin()) for a, b in zip(south, south[1:])]
    print("floorplan_check: spine %.3f um, channels %s um" % (
        um(spine_high - spine_low), " ".join("%.3f" % um(b - a) for a, b in channels)))

    # memories
    centre = (die.xMin() + die.xMax()) / 2
    memories = defaultdict(list)
    for inst in layout.block.getInsts():
        if inst.getMaster().getName() in MEMORIES:
            memories[inst.getMaster().getName()].append(inst)
    grid = layout.tech.getManufacturingGrid()
    blocks = [i for i in layout.block.getInsts() if i.getMaster().isBlock()]
    for master, count in MEMORIES.items():
        if len(memories[master]) != count:
            fail("%d instances of %s, not %d" % (len(memories[master]), master, count))
    for inst in [i for group in memories.values() for i in group]:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in UPRIGHT:
            fail("memory %s is %s; memories stay upright (%s)" % (name, inst.getOrient(), " or ".join(UPRIGHT)))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail("memory %s is %s, not fixed" % (name, inst.getPlacementStatus()))
        if box.xMin() % grid or box.yMin() % grid:
            fail("memory %s is off the manufacturing grid" % name)
        if box.yMin() < spine_low or box.yMax() > spine_high or box.xMin() < die.xMin() or box.xMax() > die.xMax():
            fail("memory %s is outside the spine" % name)
        for other in blocks:
            if other.getId() == inst.getId():
                continue
            spacing = um(gap_between(box, other.getBBox()))
            if spacing < MEMORY_SPACING - 0.0005:
                fail("memory %s is %.3f um from %s (keep-out %.1f um)" % (name, spacing, other.getName(), MEMORY_SPACING))
    regfiles = memories["fakeregfile_128x64"]
    for inst in regfiles:
        name = inst.getName().lower()
        side = memory_pin_side(inst)
        x = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
        if "input" in name:
            if x > centre or side != "west":
                fail("input buffer memory %s must sit west with its pins west (%s)" % (inst.getName(), side))
        elif "reorder" in name:
            if x < centre or side != "east":
                fail("reorder memory %s must sit east with its pins east (%s)" % (inst.getName(), side))
        else:
            fail("memory %s is neither input buffer nor reorder" % inst.getName())
    if memories["fakeram_256x128"] and memories["fakeram7_64x28"]:
        history, accumulators = memories["fakeram_256x128"][0], memories["fakeram7_64x28"][0]
        for inst in (history, accumulators):
            x = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
            if abs(um(x - centre)) > 40:
                fail("adaptation memory %s is %.1f um from the centre" % (inst.getName(), um(x - centre)))
        west, east = sorted((history, accumulators), key=lambda i: i.getBBox().xMin())
        if memory_pin_side(west) != "east" or memory_pin_side(east) != "west":
            fail("adaptation memories %s and %s do not face each other" % (west.getName(), east.getName()))

    # Keep-outs: rows are cut back from every tile and memory by the halo, so no cell can
    # be legalized there.
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * layout.dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * layout.dbu
    if halo_x < layout.dbu or halo_y < layout.dbu:
        fail("macro halo of %.1f x %.1f um is below 1 um" % (um(halo_x), um(halo_y)))
    intruders = 0
    for row in layout.block.getRows():
        rbox = row.getBBox()
        for block in blocks:
            box = block.getBBox()
            if rbox.xMin() < box.xMax() + halo_x - 1 and box.xMin() - halo_x + 1 < rbox.xMax() and \
                    rbox.yMin() < box.yMax() + halo_y - 1 and box.yMin() - halo_y + 1 < rbox.yMax():
                intruders += 1
                if intruders <= 5:
                    fail("row %s at (%.3f, %.3f) enters the keep-out of %s" % (
                        row.getName(), um(rbox.xMin()), um(rbox.yMin()), block.getName()))
    if intruders > 5:
        fail("%d rows in all enter keep-outs" % intruders)
    cells = standard_cells(layout)
    free = um(die.dx()) * um(die.dy())
    for block in blocks:
        box = block.getBBox()
        free -= (um(box.getDX()) + 2 * um(halo_x)) * (um(box.getDY()) + 2 * um(halo_y))
    utilization = area_of(layout, cells) / free
    density = float(settings.get("PLACE_DENSITY", "1"))
    print("floorplan_check: %d cells, %.0f um2, %.1f%% of the area outside the keep-outs" % (
        len(cells), area_of(layout, cells), 100 * utilization))
    if utilization > density:
        fail("cells fill %.1f%% of the free area, above the placement density %.2f" % (100 * utilization, density))

    # pins
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = signal_pin_boxes(layout, bterm)
        if not boxes:
            fail("pin %s is not placed" % name)
            continue
        check_pins_inside(layout, boxes, name)
        box = boxes[0]
        edge = pin_edge(layout, box)
        if name.startswith(("in_", "out_")):
            wanted = "west" if name.startswith("in_") else "east"
            if edge != wanted or box.yMin() < spine_low or box.yMax() > spine_high:
                fail("pin %s is on the %s edge, not %s within the spine" % (name, edge, wanted))
        else:
            if edge != "south":
                fail("pin %s is on the %s edge, not south" % (name, edge))
            elif any(overlap_x(box, tile.getBBox()) for tile in south):
                fail("pin %s lies under a south tile" % name)
            if name == "clk":
                middle = [gap for gap in channels if gap[0] <= centre <= gap[1]]
                if not middle or not (middle[0][0] <= box.xMin() and box.xMax() <= middle[0][1]):
                    fail("clk is not in the middle channel")

    # routing layers and the reserved M7 tracks
    check_routing_layers(layout, settings, "M7", ["M8", "M9"])
    m7 = layout.tech.findLayer("M7")
    tracks = list(layout.block.findTrackGrid(m7).getGridX())
    reserved = tracks[0::3]
    obstructions = sorted((o.getBBox() for o in layout.block.getObstructions()
                           if o.getBBox().getTechLayer().getName() == "M7"), key=lambda b: b.xMin())
    half = m7.getWidth() // 2
    spans = {(b.xMin() + b.xMax()) // 2 for b in obstructions
             if b.yMin() <= die.yMin() and b.yMax() >= die.yMax() and b.xMax() - b.xMin() >= 2 * half}
    missing = [x for x in reserved if x not in spans]
    if missing:
        fail("%d of %d reserved M7 tracks are not blocked over the whole die (first at x %.3f)" % (
            len(missing), len(reserved), um(missing[0])))
    extra = spans - set(reserved)
    if extra:
        fail("%d M7 blockages sit off the reserved tracks" % len(extra))
    print("floorplan_check: %d of %d M7 tracks reserved" % (len(reserved) - len(missing), len(tracks)))
    reserved_sorted = sorted(reserved)
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M7":
                    continue
                nearest = bisect.bisect_left(reserved_sorted, box.xMin() - half)
                if nearest < len(reserved_sorted) and reserved_sorted[nearest] - half < box.xMax():
                    fail("%s M7 strap at x %.3f covers a reserved track" % (net.getName(), um(box.xMin())))

    # scan chains: the tiles' own, then the top's by clock
    for chain in range(16):
        tile = tiles[chain // 2]
        scan_in = tile.findITerm("scan_in[%d]" % (chain % 2))
        scan_out = layout.block.findBTerm("scan_out[%d]" % chain)
        if scan_in is None or source_of(scan_in.getNet()) != ("port", "scan_in[%d]" % chain):
            fail("chain %d: scan_in[%d] does not reach %s" % (chain, chain, tile.getName()))
        driver = source_pin(scan_out.getNet()) if scan_out else None
        if driver is None or driver.getInst().getId() != tile.getId() or \
                driver.getMTerm().getName() != "scan_out[%d]" % (chain % 2):
            fail("chain %d: scan_out[%d] is not driven by %s" % (chain, chain, tile.getName()))
    flops = check_flops_have_scan(layout)
    by_chain = {}
    for clock, chains in TOP_CHAINS.items():
        domain = {flop.getName() for flop in flops if clock_of(flop) == clock}
        group = {}
        for chain in chains:
            traced = trace_chain(layout, chain)
            if traced is None:
                continue
            group[chain] = traced
            foreign = [f.getName() for f in traced if clock_of(f) != clock]
            if foreign:
                fail("chain %d on %s holds %d flops of another clock, first %s" % (chain, clock, len(foreign), foreign[0]))
            if traced and first_stage(traced[-1]):
                fail("chain %d ends on %s, the first stage of a synchronizer" % (chain, traced[-1].getName()))
        check_chain_set(group, domain)
        by_chain.update(group)
    unclocked = [f.getName() for f in flops if clock_of(f) not in TOP_CHAINS]
    if unclocked:
        fail("%d scan flops have no top clock, first %s" % (len(unclocked), unclocked[0]))
    print("floorplan_check: top chains %s" % " ".join("%d:%d" % (c, len(f)) for c, f in sorted(by_chain.items())))
    check_supplies(layout)


def check_tile(layout, settings):
    um = layout.um
    die, core = layout.die, layout.core
    width, height = um(die.dx()), um(die.dy())
    print("floorplan_check: die %.3f x %.3f um" % (width, height))
    if width < height or abs(width / height - TILE_ASPECT) > 0.015:
        fail("die is %.3f x %.3f um, not a %g:1 rectangle lying flat" % (width, height, TILE_ASPECT))
    if abs(width - TILE_DIE[0]) > 0.001 or abs(height - TILE_DIE[1]) > 0.001:
        fail("die is %.3f x %.3f um, not the frozen %.3f x %.3f um" % (width, height, *TILE_DIE))

    cells = standard_cells(layout)
    synthesized = [c for c in cells if not INSERTED.match(c.getName()) and not SPARE.match(c.getName())]
    core_area = um(core.dx()) * um(core.dy())
    planned = area_of(layout, synthesized) / core_area
    placed = area_of(layout, cells) / core_area
    print("floorplan_check: %.1f%% of the core synthesized, %.1f%% placed" % (100 * planned, 100 * placed))
    # The first synthesis sized the frozen outline at 58%. The smaller netlist of release
    # 2.0 fills less of it, so only the upper bound stays.
    if planned > TILE_UTILIZATION + 0.03:
        fail("synthesized cells fill %.1f%% of the core, more than %.0f%% and 3 points" % (100 * planned, 100 * TILE_UTILIZATION))
    density = float(settings.get("PLACE_DENSITY", "1"))
    if placed > density:
        fail("placed cells fill %.1f%% of the core, above the placement density %.2f" % (100 * placed, density))
    outside = []
    for cell in cells:
        box = cell.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            outside.append(cell.getName())
    if outside:
        fail("%d cells lie outside the core, first %s" % (len(outside), outside[0]))
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() and inst.getOrient() not in UPRIGHT:
            fail("memory %s is %s" % (inst.getName(), inst.getOrient()))

    middle = (die.xMin() + die.xMax()) / 2
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = signal_pin_boxes(layout, bterm)
        if not boxes:
            fail("pin %s is not placed" % bterm.getName())
            continue
        check_pins_inside(layout, boxes, bterm.getName())
        box = boxes[0]
        if pin_edge(layout, box) != "south":
            fail("pin %s is on the %s edge, not on the south edge facing the spine" % (bterm.getName(), pin_edge(layout, box)))
        if box.getTechLayer().getName() not in ("M3", "M5"):
            fail("pin %s is on %s, not M3 or M5" % (bterm.getName(), box.getTechLayer().getName()))
        if bterm.getName() == "clk" and abs(um((box.xMin() + box.xMax()) / 2 - middle)) > 2.0:
            fail("clk is %.1f um from the middle of the edge" % um((box.xMin() + box.xMax()) / 2 - middle))
    for net_name in ("VDD", "VSS"):
        bterm = layout.block.findBTerm(net_name)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
        if layers != {"M6"}:
            fail("%s supply pins are on %s, not M6" % (net_name, sorted(layers) or "nothing"))
    check_routing_layers(layout, settings, "M6", ["M6"])

    flops = check_flops_have_scan(layout)
    group = {}
    for chain in range(TILE_CHAINS):
        traced = trace_chain(layout, chain)
        if traced is not None:
            group[chain] = traced
    check_chain_set(group, {f.getName() for f in flops})
    print("floorplan_check: tile chains %s" % " ".join("%d:%d" % (c, len(f)) for c, f in sorted(group.items())))
    check_supplies(layout)


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python scripts/floorplan_check.py PLACED.odb CONFIG.mk")
        sys.stdout.flush()
        os._exit(2)
    layout = Layout(sys.argv[1])
    settings = read_settings(sys.argv[2])
    design = layout.block.getName()
    if design == "dfe_top":
        check_top(layout, settings)
    elif design == "dfe_tile":
        check_tile(layout, settings)
    else:
        fail("unknown design %s" % design)
    if failures:
        print("floorplan_check: %s has %d failures" % (design, len(failures)))
        sys.stdout.flush()
        # openroad -python prints a traceback for SystemExit, so the status is set directly
        os._exit(1)
    print("floorplan_check: %s meets its floorplan and scan targets" % design)


main()
