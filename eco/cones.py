# Changed registers and their fan-in cones, from the release and patched syntheses
#
#   openroad -python -exit eco/cones.py RELEASE_1_synth.odb PATCHED_1_synth.odb OUT.json EXPECTED
#
# EXPECTED is a regular expression that every changed or new register must match, and
# each register that it names must be one of them.
import glob
import gzip
import hashlib
import json
import os
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
# Random patterns per net. A condition as rare as one in 2^10 still gets about 16 hits,
# and signoff's equivalence proof of the ECO netlist catches anything that this misses.
WIDTH = 16384
MASK = (1 << WIDTH) - 1


# cell function without drive strength and threshold voltage, which synthesis picks by timing
def function(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


# Boolean function of every output pin, from the kit's Liberty
def liberty_functions():
    functions = {}
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = function(match.group(1))
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell is not None:
                    expression = match.group(1)
                    if re.search(r"[^A-Za-z0-9_ ()!*+]", expression):
                        sys.exit("cones: cannot read the function '%s' of %s/%s" % (expression, cell, pin))
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|").strip()
                    functions[(cell, pin)] = compile(python, "%s/%s" % (cell, pin), "eval")
    if not functions:
        sys.exit("cones: no Liberty under %s" % pattern)
    return functions


FUNCTIONS = liberty_functions()


def random_word(*key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    return int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "big")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_leaf(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("iterm", iterm)
    return ("none", net.getName())


class Netlist:
    def __init__(self, block):
        self.block = block
        self.values = {}
        # registers that synthesis named apart, under their release names
        self.names = {}

    def leaf_name(self, inst):
        return self.names.get(inst.getName(), inst.getName())

    # A net's value under random flop, macro and port values that both netlists share, so
    # that nets of equal function get equal words whatever their structure.
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in self.values:
                stack.pop()
                continue
            kind, what = driver(current)
            if kind == "port":
                self.values[name] = random_word("port", what)
                stack.pop()
                continue
            if kind == "none":
                sys.exit("cones: %s has no driver" % name)
            inst = what.getInst()
            master = function(inst.getMaster().getName())
            pin = what.getMTerm().getName()
            if is_leaf(inst):
                self.values[name] = random_word("leaf", self.leaf_name(inst), pin)
                stack.pop()
                continue
            inputs = {}
            waiting = False
            for iterm in signal_iterms(inst):
                if iterm.isOutputSignal():
                    continue
                source = iterm.getNet()
                if source.getName() not in self.values:
                    stack.append(source)
                    waiting = True
                    continue
                inputs[iterm.getMTerm().getName()] = self.values[source.getName()]
            if waiting:
                continue
            if (master, pin) not in FUNCTIONS:
                sys.exit("cones: no Liberty function for %s/%s" % (master, pin))
            self.values[name] = eval(FUNCTIONS[(master, pin)], {}, inputs) & MASK
            stack.pop()
        return self.values[net.getName()]

    # every input of a flop, macro, tile or clock gate, and every output port
    def endpoints(self):
        points = {}
        for inst in self.block.getInsts():
            if is_leaf(inst):
                for iterm in signal_iterms(inst):
                    if not iterm.isOutputSignal():
                        points[(self.leaf_name(inst), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                points[("port", bterm.getName())] = bterm.getNet()
        return points


release = Netlist(load(sys.argv[1]))
patched = Netlist(load(sys.argv[2]))


# Yosys names a few registers apart from run to run: merged equal flops keep either name,
# some get a serial number, and the bits of an unpacked array can swap names. So registers are
# first paired by name, and those whose inputs then differ, or that only one netlist names,
# are paired again by the function of their inputs. While their partners are unknown such
# registers read one shared word. What is left with the same name in both is a changed
# register, and what only the patched netlist has is a new one.
def registers(netlist):
    return {inst.getName(): inst for inst in netlist.block.getInsts() if is_leaf(inst)}


def register_inputs(netlist, inst):
    return (function(inst.getMaster().getName()),) + tuple(sorted(
        (iterm.getMTerm().getName(), netlist.value(iterm.getNet()))
        for iterm in signal_iterms(inst) if not iterm.isOutputSignal()))


release_registers = registers(release)
patched_registers = registers(patched)
for name, inst in patched_registers.items():
    old = release_registers.get(name)
    if old is not None and not re.match(r"^_[0-9]+_$", name) \
            and function(old.getMaster().getName()) == function(inst.getMaster().getName()):
        release.names[name] = name
        patched.names[name] = name
    else:
        patched.names[name] = "?"
for name in release_registers:
    release.names.setdefault(name, "?")

while True:
    release.values.clear()
    patched.values.clear()
    inverse = {old: name for name, old in patched.names.items() if old != "?"}
    dubious_patched = [name for name, old in patched.names.items()
                       if old == "?" or register_inputs(patched, patched_registers[name])
                       != register_inputs(release, release_registers[old])]
    dubious_release = [name for name, old in release.names.items() if old == "?"]
    dubious_release += [patched.names[name] for name in dubious_patched if patched.names[name] != "?"]
    for name in dubious_patched:
        patched.names[name] = "?"
    for name in dubious_release:
        release.names[name] = "?"
    paired = 0
    while True:
        release.values.clear()
        patched.values.clear()
        by_inputs = {}
        for name in dubious_release:
            if release.names[name] == "?":
                by_inputs.setdefault(register_inputs(release, release_registers[name]), []).append(name)
        candidates = {}
        for name in dubious_patched:
            if patched.names[name] == "?":
                matches = by_inputs.get(register_inputs(patched, patched_registers[name]), [])
                if len(matches) == 1:
                    candidates.setdefault(matches[0], []).append(name)
        round_pairs = 0
        for old, news in candidates.items():
            if len(news) == 1:
                release.names[old] = old
                patched.names[news[0]] = old
                round_pairs += 1
        paired += round_pairs
        if round_pairs == 0:
            break
    # changed registers keep their names
    for name in dubious_patched:
        if patched.names[name] == "?" and name in release_registers and release.names[name] == "?" \
                and not re.match(r"^_[0-9]+_$", name):
            patched.names[name] = name
            release.names[name] = name
    if paired == 0:
        break

left = [name for name, old in release.names.items() if old == "?"]
if left:
    sys.exit("cones: release registers with no partner in the patched netlist: %s" % left[:10])
for name, old in patched.names.items():
    if old == "?":
        patched.names[name] = name
release.values.clear()
patched.values.clear()
renamed = {name: old for name, old in patched.names.items() if name != old}
print("cones: %d registers paired by function under other names" % len(renamed))
for name, old in sorted(renamed.items()):
    print("cones: patched %s is %s" % (name, old))

release_points = release.endpoints()
patched_points = patched.endpoints()
removed = sorted(set(release_points) - set(patched_points))
if removed:
    sys.exit("cones: endpoints of the release missing from the patched netlist: %s" % removed[:10])
changed = [key for key, net in sorted(patched_points.items())
           if key not in release_points or patched.value(net) != release.value(release_points[key])]

# fan-in cones of the changed endpoints in the patched netlist
cells = {}
leaves = {}
pending = [patched_points[key] for key in changed]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    kind, what = driver(net)
    if kind == "port":
        leaves[net.getName()] = ["port", what]
        continue
    inst = what.getInst()
    master = inst.getMaster().getName()
    if is_leaf(inst):
        leaves[net.getName()] = ["inst", patched.leaf_name(inst), what.getMTerm().getName()]
        continue
    if TIE.match(master):
        leaves[net.getName()] = ["tie", master, what.getMTerm().getName()]
        continue
    connections = {}
    for iterm in signal_iterms(inst):
        connections[iterm.getMTerm().getName()] = iterm.getNet().getName()
        if not iterm.isOutputSignal():
            pending.append(iterm.getNet())
    cells[inst.getName()] = {"master": master, "pins": connections}

# The release's cones of the same endpoints bound what the ECO can remove.
release_cells = set()
pending = [release_points[key] for key in changed if key in release_points]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    kind, what = driver(net)
    if kind != "iterm" or is_leaf(what.getInst()) or TIE.match(what.getInst().getMaster().getName()):
        continue
    release_cells.add(what.getInst().getName())
    pending += [iterm.getNet() for iterm in signal_iterms(what.getInst()) if not iterm.isOutputSignal()]

new_registers = {}
for inst in patched.block.getInsts():
    if is_leaf(inst) and patched.leaf_name(inst) not in release_registers:
        new_registers[inst.getName()] = {
            "master": inst.getMaster().getName(),
            "pins": {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in signal_iterms(inst)}}

expected = re.compile(sys.argv[4])
changed_registers = sorted({key[0] for key in changed})
unexpected = [name for name in changed_registers if not expected.match(name.replace("\\", ""))]
missing = [name for name in patched_registers if expected.match(name.replace("\\", ""))
           and name not in changed_registers]
if unexpected or missing:
    sys.exit("cones: changed registers other than expected %s, expected but unchanged %s" % (unexpected, missing))

endpoints = [{"inst": key[0], "pin": key[1], "net": patched_points[key].getName()} for key in changed]
with open(sys.argv[3], "w") as out:
    json.dump({"endpoints": endpoints, "cells": cells, "leaves": leaves, "registers": new_registers},
              out, indent=1, sort_keys=True)

print("cones: %d changed endpoints, %d of them on new registers" %
      (len(changed), sum(1 for key in changed if key[0] in new_registers)))
for key in changed:
    print("cones: endpoint %s/%s" % key)
print("cones: %d cone cells, %d leaf nets, %d new registers" % (len(cells), len(leaves), len(new_registers)))
print("cones: the release's cones of the changed endpoints hold %d cells" % len(release_cells))
