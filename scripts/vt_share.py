#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from its netlist or database."""

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)\w*_ASAP7_75t_")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


def fail(message):
    print(f"vt_share: {message}")
    print("VT SHARE FAIL")
    sys.exit(1)


def masters_from_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, so it is not the flat netlist of one level")

    header = re.search(r"\bmodule\b[^;]*;", text)
    body = text[header.end():text.rindex("endmodule")]
    masters = Counter()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\(", statement)
        if not match:
            fail(f"cannot read this statement of {path}: {statement[:80]}")
        masters[match.group(1).lstrip("\\")] += 1
    return masters


def masters_from_database(path):
    try:
        import odb
    except ImportError:
        # The database API exists only inside OpenROAD, so run again there.
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return Counter(instance.getMaster().getName() for instance in chip.getBlock().getInsts())


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="flat netlist (.v) or database (.odb) of one level")
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
arguments = parser.parse_args()

if not os.path.isfile(arguments.design) or os.path.getsize(arguments.design) == 0:
    fail(f"no design at {arguments.design}")
if arguments.design.endswith(".odb"):
    masters = masters_from_database(arguments.design)
elif arguments.design.endswith(".v"):
    masters = masters_from_netlist(arguments.design)
else:
    fail(f"{arguments.design} is neither a netlist (.v) nor a database (.odb)")

# Fill, tap and decap cells are left out, and so is every master that is not a
# standard cell of the kit (memories, hardened tiles).
flavours = Counter()
macros = Counter()
physical = 0
for master, count in masters.items():
    if PHYSICAL_CELL.match(master):
        physical += count
        continue
    match = STANDARD_CELL.match(master)
    if match:
        flavours[match.group(1)] += count
    else:
        macros[master] += count

cells = sum(flavours.values())
if cells == 0:
    fail(f"{arguments.design} holds no standard cell")
share = 100.0 * flavours["SL"] / cells

print(f"vt_share: {arguments.design}")
print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / cells:>8.1f}%")
print(f"{'all':<10}{cells:>10}")
print(f"left out: {physical} fill, tap and decap cells, {sum(macros.values())} macros "
      f"({', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'})")
print(f"SLVT {share:.2f}% against at most {arguments.limit:g}%")
if share > arguments.limit:
    print("VT SHARE FAIL")
    sys.exit(1)
print("VT SHARE PASS")
