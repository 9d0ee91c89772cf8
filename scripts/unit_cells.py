#!/usr/bin/env python3
"""Cells and cell area by RTL unit from a hierarchical synthesis, or by origin from a final database."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE_CELL = re.compile(r"^ICG")
LEFT_OUT_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*|TIEHIx1|TIELOx1)_ASAP7_75t_")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}

# Each module of a hierarchical netlist is named TYPE$TOP.PATH, so the first rule that
# matches "TYPE$PATH" gives its unit. The top module's own cells are glue, its clock
# gates aside.
UNIT_RULES = {
    "dfe_tile": [
        ("matrix", r"\$(lookahead\.)?feedforward_"),
        ("slicer", r"\.slicer(\.|$)"),
        ("compressor", r"^dfe_tile_compressor\$"),
        ("recoder", r"^dfe_tile_recoder\$"),
        ("sample", r"^dfe_tile_sample\$"),
    ],
    "dfe_top": [
        ("synchronizers", r"^dfe_(reset_)?sync\$"),
        ("input buffer", r"\$u_input_buffer(\.|$)"),
        ("feeder", r"\$u_feeder(\.|$)"),
        ("reorder", r"\$u_reorder(\.|$)"),
        ("adapt: capture", r"\$u_adapt\.u_capture(\.|$)"),
        ("adapt: gradient", r"\$u_adapt\.u_gradient(\.|$)"),
        ("adapt: history", r"\$u_adapt\.u_history(\.|$)"),
        ("adapt: sequencer and accumulators", r"\$u_adapt(\.|$)"),
        ("ctrl: register port", r"\$u_ctrl\.u_port(\.|$)"),
        ("ctrl: register file", r"\$u_ctrl(\.|$)"),
    ],
}

# Instance name prefixes of the cells that the flow adds after synthesis
ADDED_RULES = [
    ("hold buffers", r"^hold\d"),
    ("clock tree buffers and loads", r"^(clkbuf_|clkload\d|delaybuf_)"),
    ("port buffers", r"^(input\d|output\d|input_scan_enable)"),
    ("placement repair buffers (slew, capacitance, long wires)", r"^(place\d|wire\d|load\d|max\d|load_slew|max_cap)"),
    ("timing repair buffers", r"^(rebuffer|split|clone)\d"),
    ("spare cells for metal-only changes", r"^spare_"),
]
SYNTHESIZED_NAME = re.compile(r"^_\d+_$|\$|^u_|^root_gate\.")


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_areas():
    areas = {}
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    if not areas:
        fail(f"no Liberty file under {pattern}; is FLOW_HOME set?")
    return areas


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)[^;]*;(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        instances = []
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            found = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not found:
                fail(f"cannot read this statement of {path}: {statement[:80]}")
            instances.append(found.group(1).lstrip("\\"))
        modules[name] = instances
    if not modules:
        fail(f"{path} holds no module")
    return modules


def unit_of(module, top, rules):
    if module == top:
        return None
    kind, _, path = module.partition("$")
    key = kind + "$" + path.removeprefix(top + ".").removeprefix(top)
    for unit, pattern in rules:
        if re.search(pattern, key):
            return unit
    return "other"


def synthesis_table(path, flat_path):
    areas = liberty_areas()
    modules = read_netlist(path)
    tops = [name for name in modules if "$" not in name]
    if len(tops) != 1 or tops[0] not in UNIT_RULES:
        fail(f"{path}: expected one top module of {', '.join(UNIT_RULES)}, found {', '.join(tops) or 'none'}")
    top = tops[0]

    rows = defaultdict(Counter)
    area = defaultdict(float)
    order = [unit for unit, _ in UNIT_RULES[top]] + ["clock gate", "glue", "other"]
    for module, instances in modules.items():
        unit = unit_of(module, top, UNIT_RULES[top])
        for cell in instances:
            if cell in modules:
                continue
            if not STANDARD_CELL.match(cell):
                rows[unit or "glue"]["macros"] += 1
                continue
            if cell not in areas:
                fail(f"{path}: no Liberty area for {cell} in {module}")
            this_unit = unit or ("clock gate" if GATE_CELL.match(cell) else "glue")
            rows[this_unit]["cells"] += 1
            area[this_unit] += areas[cell]
            if FLOP_CELL.match(cell):
                rows[this_unit]["flops"] += 1
            if module.startswith("dfe_tile_compressor$"):
                rows[this_unit]["compressor"] += 1
            if cell.startswith(("TIEHI", "TIELO")):
                rows[this_unit]["ties"] += 1
    if rows["other"]["cells"]:
        fail(f"{path}: {rows['other']['cells']} cells in modules that no unit rule matches")

    total = Counter()
    for unit in order:
        total.update(rows[unit])
    total_area = sum(area[unit] for unit in order)
    columns = [("Cells", "cells"), ("Flops", "flops")]
    if total["compressor"]:
        columns.append(("In compressors", "compressor"))
    if total["macros"]:
        columns.append(("Macros and tiles", "macros"))

    print(f".. {top}, hierarchical synthesis: {path}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Unit", "Cells", "Share", "Flops"] + [title for title, _ in columns[2:]] + ["Cell area (um2)"]
    print("   * - " + "\n     - ".join(header))
    for unit in order + ["all"]:
        row = total if unit == "all" else rows[unit]
        if not row:
            continue
        values = [unit, f"{row['cells']:,}", f"{100.0 * row['cells'] / total['cells']:.1f}%", f"{row['flops']:,}"]
        values += [f"{row[key]:,}" if row[key] else "0" for _, key in columns[2:]]
        values.append(f"{total_area if unit == 'all' else area[unit]:,.1f}")
        print("   * - " + "\n     - ".join(values))
    print()
    print(f"tie cells included above: {total['ties']}")
    if flat_path:
        flat = read_netlist(flat_path)
        if len(flat) != 1 or top not in flat:
            fail(f"{flat_path} is not the flat netlist of {top}")
        cells = [cell for cell in flat[top] if STANDARD_CELL.match(cell)]
        flops = sum(1 for cell in cells if FLOP_CELL.match(cell))
        print(f"flat synthesis {flat_path}: {len(cells):,} cells, {flops:,} flops, "
              f"{sum(areas.get(cell, 0.0) for cell in cells):,.1f} um2")


def final_table(path):
    try:
        import odb
    except ImportError:
        # The database API exists only inside OpenROAD, so run again there.
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
                               os.path.abspath(__file__)] + sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()

    classes = [name for name, _ in ADDED_RULES]
    order = ["synthesized logic"] + classes + ["other", "left out: tie, tap, fill and decap", "macros and tiles"]
    rows = defaultdict(Counter)
    area = defaultdict(float)
    kind_of = {}
    unclassified = []
    for instance in block.getInsts():
        name = instance.getName()
        master = instance.getMaster()
        if LEFT_OUT_CELL.match(master.getName()):
            kind = "left out: tie, tap, fill and decap"
        elif not STANDARD_CELL.match(master.getName()):
            kind = "macros and tiles"
        else:
            kind = next((label for label, pattern in ADDED_RULES if re.search(pattern, name)), None)
            if kind is None:
                kind = "synthesized logic" if SYNTHESIZED_NAME.search(name) else "other"
        kind_of[name] = kind
        rows[kind]["cells"] += 1
        area[kind] += master.getWidth() * master.getHeight() / units / units
        if kind == "other":
            unclassified.append(name)

    # what each added buffer serves, through chains of added buffers
    def root(instance):
        for _ in range(100):
            driver = None
            for terminal in instance.getITerms():
                if terminal.isInputSignal() and terminal.getNet() is not None:
                    net = terminal.getNet()
                    if net.getBTerms():
                        return "input port " + re.sub(r"\[\d+\]$", "", net.getBTerms()[0].getName())
                    driver = next((source.getInst() for source in net.getITerms() if source.isOutputSignal()), None)
            if driver is None or kind_of.get(driver.getName()) not in classes:
                return None
            instance = driver
        return None

    def sinks(instance, seen):
        found = set()
        for terminal in instance.getITerms():
            if not terminal.isOutputSignal() or terminal.getNet() is None:
                continue
            net = terminal.getNet()
            if net.getBTerms():
                found.add("output ports")
            for load in net.getITerms():
                other = load.getInst()
                if not load.isInputSignal() or other.getName() in seen:
                    continue
                seen.add(other.getName())
                master = other.getMaster().getName()
                if kind_of.get(other.getName()) in classes:
                    found |= sinks(other, seen)
                elif master.startswith("dfe_tile"):
                    found.add("tile " + re.sub(r"\[\d+\]$", "", load.getMTerm().getName()))
                elif not STANDARD_CELL.match(master):
                    found.add("memory inputs")
                else:
                    unit = re.sub(r"[.\\[].*", "", other.getName().lstrip("\\")) if "$" in other.getName() else ""
                    found.add("logic" if not unit else "flops of " + unit if unit.startswith("u_") else "other flops")
        return found

    served = defaultdict(Counter)
    for instance in block.getInsts():
        kind = kind_of[instance.getName()]
        if kind not in ("hold buffers", "placement repair buffers (slew, capacitance, long wires)"):
            continue
        source = root(instance)
        targets = sinks(instance, set())
        tiles = sorted(target for target in targets if target.startswith("tile "))
        if tiles:
            label = tiles[0]
        elif source:
            label = "from " + source
        elif "memory inputs" in targets:
            label = "memory inputs"
        else:
            label = ", ".join(sorted(targets)) or "nothing"
        served[kind][label] += 1

    synthesized = rows["synthesized logic"]["cells"]
    added = sum(rows[kind]["cells"] for kind in classes + ["other"])
    print(f".. {block.getName()}, final database: {path}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Origin\n     - Cells\n     - Cell area (um2)")
    for kind in order:
        if rows[kind]["cells"]:
            print(f"   * - {kind}\n     - {rows[kind]['cells']:,}\n     - {area[kind]:,.1f}")
    print(f"   * - placed standard cells (tie, tap, fill and decap left out)\n     - {synthesized + added:,}\n"
          f"     - {sum(area[kind] for kind in ['synthesized logic'] + classes + ['other']):,.1f}")
    print()
    if unclassified:
        print(f"unclassified names: {', '.join(sorted(unclassified)[:20])}")
    for kind, labels in served.items():
        print(f"{kind} serve: " + ", ".join(f"{label} {count:,}" for label, count in labels.most_common(8)))

    keys = {
        "synthesized logic": "synthesized_logic",
        "hold buffers": "hold_buffers",
        "clock tree buffers and loads": "clock_tree_cells",
        "port buffers": "port_buffers",
        "placement repair buffers (slew, capacitance, long wires)": "placement_repair_buffers",
        "timing repair buffers": "timing_repair_buffers",
        "spare cells for metal-only changes": "spare_cells",
        "other": "other",
        "left out: tie, tap, fill and decap": "left_out",
        "macros and tiles": "macros_and_tiles",
    }
    level = {"layout": layout_name(path)}
    for kind in order:
        level[keys[kind]] = {"cells": rows[kind]["cells"], "area_um2": round(area[kind], 3)}
    level["placed_cells"] = synthesized + added
    level["cell_area_um2"] = round(sum(area[kind] for kind in ["synthesized logic"] + classes + ["other"]), 3)
    level["other_names"] = dict(Counter(re.sub(r"\d[\d_]*$", "", name) for name in unclassified).most_common())
    level["served"] = {keys[kind]: dict(labels.most_common()) for kind, labels in served.items()}
    return block.getName(), level


def layout_name(path):
    folder = os.path.dirname(os.path.abspath(path))
    return os.path.basename(os.path.dirname(folder)) + "/" + os.path.basename(folder)


def build_name(path):
    try:
        return subprocess.run(["git", "-C", os.path.dirname(os.path.abspath(path)), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


parser = argparse.ArgumentParser(description=__doc__)
subparsers = parser.add_subparsers(dest="mode", required=True)
synthesis = subparsers.add_parser("synth", help="units of a hierarchical synthesized netlist")
synthesis.add_argument("netlist")
synthesis.add_argument("--flat", help="the flat synthesized netlist of the same level, for its total")
final = subparsers.add_parser("final", help="origin of every cell of final databases")
final.add_argument("database", nargs="+")
final.add_argument("--json", help="also write the counts of every level to this file")
final.add_argument("--build", help="name of the build in the summary, by default the commit of its checkout")
arguments = parser.parse_args()

designs = [arguments.netlist] if arguments.mode == "synth" else arguments.database
for design in designs:
    if not os.path.isfile(design) or os.path.getsize(design) == 0:
        fail(f"no input at {design}")
if arguments.mode == "synth":
    synthesis_table(arguments.netlist, arguments.flat)
else:
    levels = {}
    for number, database in enumerate(arguments.database):
        if number:
            print()
        name, level = final_table(database)
        if name in levels:
            fail(f"{database} holds {name} a second time")
        levels[name] = level
    if arguments.json:
        builds = {arguments.build or build_name(database) for database in arguments.database}
        summary = {"script": "scripts/unit_cells.py final", "build": ", ".join(sorted(builds)), "levels": levels}
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
