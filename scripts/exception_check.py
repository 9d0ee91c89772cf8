#!/usr/bin/env python3
"""Structural checks behind the timing exceptions of one level, on its final netlist."""

import argparse
import os
import re
import sys
import traceback
from collections import defaultdict

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
TILE = "dfe_tile"

# Reset pin to its synchronizers as dfe_top.sv wires them: instance, clock and the pin the
# reset enters by. D is the first stage's D alone, RESETN the asynchronous reset of both stages.
RESET_SYNCHRONIZERS = {
    "rst_n": (("u_engine_reset_sync", "clk", "D"),
              ("u_engine_reset_to_port", "reg_clk", "RESETN")),
    "reg_rst_n": (("u_register_reset_sync", "reg_clk", "D"),
                  ("u_register_reset_to_engine", "clk", "D")),
}
TIE_HIGH = re.compile(r"^TIEHI\w*_ASAP7_75t_")

EXCEPTION_COMMANDS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay",
                      "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_data_check")

failures = []


def fail(message):
    failures.append(message)
    print(f"exception_check: FAIL {message}")


def stop(message):
    print(f"exception_check: {message}")
    print("EXCEPTION CHECK FAIL")
    sys.exit(1)


# netlist reading

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  )""", re.X)


def without_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", blank, text, flags=re.S)


def tokens_of(path):
    text = without_comments(open(path).read())
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    tokens = []
    position = 0
    line = 1
    while True:
        while position < len(text) and text[position].isspace():
            if text[position] == "\n":
                line += 1
            position += 1
        if position == len(text):
            return tokens
        match = TOKEN.match(text, position)
        if not match:
            stop(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if re.fullmatch(r"[A-Za-z_][\w$]*", value[1:]) else value
            kind = "name"
        tokens.append((kind, value, line))
        line += text.count("\n", position, match.end())
        position = match.end()


class Netlist:
    def __init__(self, path, tile_ports=None):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"no netlist at {path}")
        self.path = path
        self.tile_ports = tile_ports
        self.ports = {}
        self.port_order = []
        self.scalars = set()
        self.vectors = {}
        self.instances = {}
        self.connections = defaultdict(list)
        self.tokens = tokens_of(path)
        self.position = 0
        self.read_module()

    # token stream
    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            stop(f"{self.path}:{token[2]}: expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token

    # statements
    def read_module(self):
        self.take("module")
        self.name = self.take(kind="name")[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, word, line = self.peek()
            if kind != "name":
                stop(f"{self.path}:{line}: cannot read a statement that starts with '{word}'")
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif word == "assign":
                self.read_assign()
            else:
                self.read_instance()
        self.take("endmodule")
        if self.peek()[0] != "end":
            stop(f"{self.path}:{self.peek()[2]}: more than one module, so this is not the netlist of one level")
        for port in self.port_order:
            if port not in self.ports:
                stop(f"{self.path}: port {port} has no direction")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def read_declaration(self):
        direction = self.take()[1]
        bits = self.read_range()
        while True:
            name = self.take(kind="name")[1]
            if bits is None:
                self.scalars.add(name)
            else:
                self.vectors[name] = bits
            if direction != "wire":
                self.ports[name] = (direction, bits)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits_of(self, name, bits):
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_reference(self):
        """Bit names of one reference, MSB first; None stands for a constant bit."""
        kind, value, line = self.take()
        if kind == "constant":
            width = int(value.split("'")[0] or 1)
            return [None] * width
        if kind != "name":
            stop(f"{self.path}:{line}: cannot read the connection '{value}'")
        selected = None
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take(kind="number")[1])
            last = first
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take(kind="number")[1])
            self.take("]")
            selected = (first, last)
        if value in self.vectors:
            msb, lsb = self.vectors[value]
            low, high = min(msb, lsb), max(msb, lsb)
            selected = selected or (msb, lsb)
            if not all(low <= index <= high for index in selected):
                stop(f"{self.path}:{line}: {value}[{selected[0]}] lies outside its declaration")
            return self.bits_of(value, selected)
        if value in self.scalars and selected is None:
            return [value]
        stop(f"{self.path}:{line}: {value} is not a declared net" + (" vector" if selected else ""))

    def read_expression(self):
        if self.peek()[1] != "{":
            return self.read_reference()
        self.take("{")
        bits = self.read_reference()
        while self.peek()[1] == ",":
            self.take(",")
            bits += self.read_reference()
        self.take("}")
        return bits

    def read_assign(self):
        line = self.take("assign")[2]
        target = self.read_expression()
        self.take("=")
        source = self.read_expression()
        self.take(";")
        if len(target) != len(source):
            stop(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        # An assign is kept as a buffer, so traces pass through it.
        for index, (out, into) in enumerate(zip(target, source)):
            self.add_instance(f"assign@{line}.{index}", "assign", {"A": into, "Y": out}, line)

    def read_instance(self):
        master = self.take(kind="name")[1]
        kind, name, line = self.take()
        if kind != "name":
            stop(f"{self.path}:{line}: cannot read the instance name '{name}'")
        name = name.lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            for pin_bit, net in zip(self.pin_bits(master, pin, len(bits), line), bits):
                pins[pin_bit] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.add_instance(name, master, pins, line)

    def pin_bits(self, master, pin, width, line):
        if master == TILE and self.tile_ports is not None:
            if pin not in self.tile_ports:
                stop(f"{self.path}:{line}: {TILE} has no pin {pin}")
            bits = self.tile_ports[pin][1]
            names = [pin] if bits is None else self.bits_of(pin, bits)
            if len(names) != width:
                stop(f"{self.path}:{line}: {TILE} pin {pin} has {len(names)} bits, connected to {width}")
            return names
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def add_instance(self, name, master, pins, line):
        if name in self.instances:
            stop(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None:
                self.connections[net].append((name, pin))

    # directions
    def is_output(self, instance, pin):
        master = self.instances[instance][0]
        if master == "assign" or BUFFER.match(master):
            return pin == "Y"
        if master == TILE and self.tile_ports is not None:
            return self.tile_ports[pin.split("[")[0]][0] == "output"
        if KIT_CELL.match(master):
            return pin in KIT_OUTPUTS
        return None

    def port_bits(self, name):
        if name not in self.ports:
            stop(f"{self.path}: no port {name}")
        bits = self.ports[name][1]
        return [name] if bits is None else self.bits_of(name, bits)

    def port_direction(self, net):
        base = net.split("[")[0]
        return self.ports[base][0] if base in self.ports and net in self.port_bits(base) else None

    def net_of(self, instance, pin):
        return self.instances[instance][1].get(pin)


# tracing

def is_buffer(netlist, instance):
    master = netlist.instances[instance][0]
    pins = netlist.instances[instance][1]
    return (master == "assign" or BUFFER.match(master)) and set(pins) <= {"A", "Y"}


def fanout(netlist, start, skip=None):
    """Endpoints that a net reaches through buffers and inverters, with their polarity and depth."""
    endpoints = []
    problems = []
    pending = [(start, 0, 0, skip)]
    seen = set()
    while pending:
        net, polarity, depth, arrived = pending.pop()
        if net in seen:
            problems.append(f"loop through {net}")
            continue
        seen.add(net)
        direction = netlist.port_direction(net)
        if direction == "input" and depth > 0:
            problems.append(f"input port {net} is driven from inside")
        if direction == "output":
            endpoints.append(("port", net, "", polarity, depth))
        for instance, pin in netlist.connections[net]:
            if (instance, pin) == arrived:
                continue
            if is_buffer(netlist, instance) and pin == "A":
                output = netlist.net_of(instance, "Y")
                inverts = bool(INVERTER.match(netlist.instances[instance][0]))
                if output is None:
                    endpoints.append((instance, netlist.instances[instance][0], "A", polarity, depth))
                else:
                    pending.append((output, polarity ^ inverts, depth + 1, (instance, "Y")))
            elif netlist.is_output(instance, pin):
                problems.append(f"{net} has a second driver {instance}/{pin}")
            else:
                endpoints.append((instance, netlist.instances[instance][0], pin, polarity, depth))
    return endpoints, problems


def driver(netlist, net):
    """The first pin that drives a net that is not a buffer or an inverter, and the buffers passed."""
    depth = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = []
        if netlist.port_direction(net) == "input":
            drivers.append(("port", net))
        for instance, pin in netlist.connections[net]:
            direction = netlist.is_output(instance, pin)
            if direction is None:
                return None, f"{instance}/{pin} ({netlist.instances[instance][0]}) on {net} has no known direction"
            if direction:
                drivers.append((instance, pin))
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance != "port" and is_buffer(netlist, instance):
            net = netlist.net_of(instance, "A")
            depth += 1
            continue
        return (instance, pin, depth), None
    return None, f"no driver found for {net}"


def describe(endpoint):
    instance, master, pin = endpoint[:3]
    return f"port {master}" if instance == "port" else f"{instance}/{pin} ({master})"


# checks

def check_scan_inputs(netlist, tile_result=None):
    """Per scan_in bit: the SI pin or tile pin it reaches, or None."""
    reached = {}
    for port in reversed(netlist.port_bits("scan_in")):
        endpoints, problems = fanout(netlist, port)
        if len(endpoints) == 1 and not problems:
            instance, master, pin, _, depth = endpoints[0]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached[port] = ("flop", instance, depth)
                continue
            if master == TILE and pin.startswith("scan_in[") and tile_result is not None:
                if tile_result.get(pin) is None:
                    fail(f"{netlist.name}: {port} reaches {instance}/{pin}, which fails in the tile netlist")
                    reached[port] = None
                else:
                    reached[port] = ("tile", instance, depth)
                continue
        loads = ", ".join(describe(endpoint) for endpoint in endpoints) or "nothing"
        fail(f"{netlist.name}: {port} reaches {loads}" + (f" ({'; '.join(problems)})" if problems else ""))
        reached[port] = None
    return reached


def check_scan_outputs(netlist, tile_result=None):
    """Per scan_out bit: the scan flop or tile pin that drives it, or None."""
    reached = {}
    for port in reversed(netlist.port_bits("scan_out")):
        found, problem = driver(netlist, port)
        if found is not None:
            instance, pin, depth = found
            master = netlist.instances[instance][0] if instance != "port" else "port"
            if SCAN_FLOP.match(master) and pin in ("QN", "Q"):
                reached[port] = ("flop", instance, depth)
                continue
            if master == TILE and pin.startswith("scan_out[") and tile_result is not None:
                if tile_result.get(pin) is None:
                    fail(f"{netlist.name}: {port} is driven by {instance}/{pin}, which fails in the tile netlist")
                    reached[port] = None
                else:
                    reached[port] = ("tile", instance, depth)
                continue
            problem = f"driven by {instance}/{pin} ({master})"
        fail(f"{netlist.name}: {port}: {problem}")
        reached[port] = None
    return reached


def check_scan_enable(netlist):
    """Counts of SE pins and tile pins that scan_enable reaches without inversion, or None."""
    port = netlist.port_bits("scan_enable")[0]
    endpoints, problems = fanout(netlist, port)
    for problem in problems:
        fail(f"{netlist.name}: scan_enable: {problem}")
    counts = {"flops": 0, "gates": 0, "tiles": 0}
    wrong = [endpoint for endpoint in endpoints if endpoint[3]]
    for endpoint in endpoints:
        instance, master, pin, polarity, _ = endpoint
        if polarity:
            continue
        if SCAN_FLOP.match(master) and pin == "SE":
            counts["flops"] += 1
        elif CLOCK_GATE.match(master) and pin == "SE":
            counts["gates"] += 1
        elif master == TILE and pin == "scan_enable":
            counts["tiles"] += 1
        else:
            wrong.append(endpoint)
    for endpoint in wrong[:10]:
        fail(f"{netlist.name}: scan_enable reaches {describe(endpoint)}" + (" inverted" if endpoint[3] else ""))
    if len(wrong) > 10:
        fail(f"{netlist.name}: scan_enable reaches {len(wrong) - 10} more pins that are not a scan enable")
    # Spare flops for metal-only changes hold SE low through their tie cell.
    scan_flops = sum(1 for name, (master, _) in netlist.instances.items()
                     if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    gates = sum(1 for master, _ in netlist.instances.values() if CLOCK_GATE.match(master))
    if counts["flops"] != scan_flops or counts["gates"] != gates:
        fail(f"{netlist.name}: scan_enable reaches {counts['flops']} of {scan_flops} scan flop SE pins "
             f"and {counts['gates']} of {gates} clock gate SE pins")
        return None
    return None if wrong or problems else counts


def clock_root(netlist, instance):
    found, problem = driver(netlist, netlist.net_of(instance, "CLK"))
    if found is None:
        return None, problem
    source, pin, depth = found
    if source != "port":
        return None, f"clocked from {source}/{pin} ({netlist.instances[source][0]})"
    return pin, None


def stage_pattern(synchronizer, stage):
    return re.compile(rf"^{re.escape(synchronizer)}\.{stage}(\$.*)?$")


def tied_high(netlist, instance, pin):
    found, _ = driver(netlist, netlist.net_of(instance, pin))
    if found is None or found[0] == "port":
        return False
    return bool(TIE_HIGH.match(netlist.instances[found[0]][0])) and found[1] == "H"


def check_reset(netlist, port):
    """Per synchronizer of the reset pin, the stages it reaches and their loads, or None."""
    endpoints, problems = fanout(netlist, netlist.port_bits(port)[0])
    loads = ", ".join(describe(endpoint) for endpoint in endpoints) or "nothing"
    if problems:
        fail(f"{netlist.name}: {port} reaches {loads} ({'; '.join(problems)})")
        return None

    # each load must be one entry pin of the pin's synchronizers, each entry pin reached once
    entries = {}
    for synchronizer, _, entry in RESET_SYNCHRONIZERS[port]:
        for stage in ("stage1",) if entry == "D" else ("stage1", "stage2"):
            entries[(synchronizer, stage)] = entry
    reached = defaultdict(list)
    extra = []
    for endpoint in endpoints:
        instance, master, pin = endpoint[:3]
        for (synchronizer, stage), entry in entries.items():
            if pin == entry and FLOP.match(master) and stage_pattern(synchronizer, stage).match(instance):
                reached[(synchronizer, stage)].append(endpoint)
                break
        else:
            extra.append(endpoint)
    missing = [f"{entry} of {synchronizer}.{stage}" for (synchronizer, stage), entry in entries.items()
               if len(reached[(synchronizer, stage)]) != 1]
    if extra or missing:
        fail(f"{netlist.name}: {port} reaches {loads}"
             + (f"; not reached exactly once: {', '.join(missing)}" if missing else "")
             + (f"; {plural(len(extra), 'pin')} beyond its synchronizers" if extra else ""))
        return None
    inverted = [endpoint for endpoint in endpoints if endpoint[2] == "RESETN" and endpoint[3]]
    if inverted:
        fail(f"{netlist.name}: {port} reaches {', '.join(describe(endpoint) for endpoint in inverted)} inverted")
        return None

    results = []
    for synchronizer, clock, entry in RESET_SYNCHRONIZERS[port]:
        first = reached[(synchronizer, "stage1")][0][0]
        second = reached[(synchronizer, "stage2")][0][0] if entry == "RESETN" else None
        result = check_synchronizer(netlist, synchronizer, clock, entry, first, second)
        if result is None:
            return None
        result["depth"] = max(endpoint[4] for (name, _), found in reached.items() if name == synchronizer
                              for endpoint in found)
        results.append(result)
    return results


def check_synchronizer(netlist, synchronizer, clock, entry, first, second):
    """Clocks and loads of one synchronizer behind a reset pin, or None."""
    root, problem = clock_root(netlist, first)
    if root != clock:
        fail(f"{netlist.name}: {first} is not clocked from {clock}: {problem or 'clocked from ' + root}")
        return None

    # The first stage feeds the second stage's D and, in the scanned form, the next SI, nothing else.
    output_pin = "QN" if netlist.net_of(first, "QN") else "Q"
    output = netlist.net_of(first, output_pin)
    if output is None:
        fail(f"{netlist.name}: {first} has no output")
        return None
    endpoints, problems = fanout(netlist, output, (first, output_pin))
    stage2 = [endpoint for endpoint in endpoints if endpoint[2] == "D" and FLOP.match(endpoint[1])
              and stage_pattern(synchronizer, "stage2").match(endpoint[0])]
    scan = [endpoint for endpoint in endpoints if endpoint[2] == "SI" and SCAN_FLOP.match(endpoint[1])]
    others = [endpoint for endpoint in endpoints if endpoint not in stage2 and endpoint not in scan]
    allowed_scan = 1 if entry == "D" else 0
    if problems or others or len(stage2) != 1 or len(scan) > allowed_scan \
            or (second is not None and stage2[0][0] != second):
        loads = ", ".join(describe(endpoint) for endpoint in endpoints) or "nothing"
        fail(f"{netlist.name}: {first} feeds {loads}, not only D of {second or synchronizer + '.stage2'}"
             + (" and one SI" if allowed_scan else "")
             + (f" ({'; '.join(problems)})" if problems else ""))
        return None
    second = stage2[0][0]
    root, problem = clock_root(netlist, second)
    if root != clock:
        fail(f"{netlist.name}: {second} is not clocked from {clock}: {problem or 'clocked from ' + root}")
        return None

    # The asynchronously asserted form is safe to release only with a constant D on its first
    # stage, and it holds no scan flop because none in the kit has an asynchronous reset.
    if entry == "RESETN":
        for stage in (first, second):
            if SCAN_FLOP.match(netlist.instances[stage][0]):
                fail(f"{netlist.name}: {stage} is a scan flop ({netlist.instances[stage][0]})")
                return None
            if not tied_high(netlist, stage, "SETN"):
                fail(f"{netlist.name}: SETN of {stage} is not tied high")
                return None
        if not tied_high(netlist, first, "D"):
            fail(f"{netlist.name}: D of {first} is not tied high")
            return None
    return {"synchronizer": synchronizer, "clock": clock, "entry": entry, "first": first, "second": second,
            "scan": len(scan)}


# constraints

def sdc_commands(path):
    if not os.path.isfile(path):
        stop(f"no constraints at {path}")
    text = re.sub(r"\\\n", " ", open(path).read())
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        command = " ".join(line.split("#")[0].split())
        if command.split(" ")[0] in EXCEPTION_COMMANDS:
            commands.append((number, command))
    # the scan ports on clk are gathered by a loop over the chains
    loop = re.search(r"for \{set chain 0\} \{\$chain < (\d+)\}", text)
    return commands, range(int(loop.group(1))) if loop else None


PORTS_FROM = r"\[ports_matching \{?(?P<ports>[\w ]+?)\}?\]"
EXCEPTION_KINDS = [
    ("case", re.compile(r"^set_case_analysis (?P<value>[01]) \[ports_matching scan_enable\]$")),
    ("scan_in", re.compile(r"^set_multicycle_path -(?P<edge>setup|hold) (?P<cycles>\d+) "
                           r"-from \$engine_scan_inputs -to \[get_clocks clk\]$")),
    ("scan_out", re.compile(r"^set_multicycle_path -(?P<edge>setup|hold) (?P<cycles>\d+) "
                            r"-from \[get_clocks clk\] -to \$engine_scan_outputs$")),
    ("reset", re.compile(r"^set_(?P<kind>max_delay (?P<bound>\d+) -ignore_clock_latency|false_path -hold) "
                         rf"-from {PORTS_FROM}$")),
    ("crossing", re.compile(r"^set_(?P<kind>max_delay (?P<bound>\d+) -ignore_clock_latency|false_path -hold) "
                            r"-from \[get_clocks (?P<launch>\w+)\] -to \[get_clocks (?P<capture>\w+)\]$")),
]


def chain_range(ports):
    numbers = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports)
    return f"[{numbers[0]}:{numbers[-1]}]" if numbers == list(range(numbers[0], numbers[-1] + 1)) else str(numbers)


def report(sdc, number, command, results, chains):
    where = f"{os.path.basename(sdc)}:{number}"
    for kind, pattern in EXCEPTION_KINDS:
        match = pattern.match(command)
        if match:
            break
    else:
        fail(f"{where}: no check for '{command}'")
        return

    if kind == "case":
        counts = results["scan_enable"]
        if counts is None:
            fail(f"{where}: scan_enable held at {match['value']}, but it reaches more than scan enables")
            return
        tiles = ""
        if counts["tiles"]:
            inside = counts["inside"]
            tiles = (f", and {counts['tiles']} tile scan_enable pins, each to all {inside['flops']} scan flops "
                     f"and {plural(inside['gates'], 'clock gate')} of the tile")
        print(f"{where}: scan_enable held at {match['value']}, a mode and not a path: it reaches, "
              f"uninverted, the SE pin of all {counts['flops']} scan flops and {plural(counts['gates'], 'clock gate')}{tiles}")
        return

    if kind in ("scan_in", "scan_out"):
        if chains is None:
            fail(f"{where}: no loop over the chains tells which scan ports the multicycle holds")
            return
        side = results[kind]
        ports = [port for port in side if int(re.search(r"\[(\d+)\]", port).group(1)) in chains]
        bad = [port for port in ports if side[port] is None]
        if bad:
            fail(f"{where}: multicycle {match['edge']} {match['cycles']} on {', '.join(bad)} rests on a broken chain end")
            return
        flops = sum(1 for port in ports if side[port][0] == "flop")
        tiles = len(ports) - flops
        depth = max(side[port][2] for port in ports)
        if kind == "scan_in":
            what = f"each reaches exactly one load, the SI pin of a scan flop ({flops}) or a tile scan_in pin ({tiles})"
            path = f"scan_in{chain_range(ports)} to clk"
        else:
            what = f"each is driven by exactly one scan flop QN ({flops}) or tile scan_out pin ({tiles})"
            path = f"clk to scan_out{chain_range(ports)}"
        print(f"{where}: multicycle {match['edge']} {match['cycles']}, {path}, inside clk: "
              f"{len(ports)} ports, {what}, through at most {plural(depth, 'buffer')}")
        return

    if kind == "reset":
        ports = match["ports"].split()
        label = "set_max_delay " + match["bound"] if match["bound"] else "set_false_path -hold"
        lines = []
        for port in ports:
            if port not in RESET_SYNCHRONIZERS:
                fail(f"{where}: {port} is not a reset pin with a known synchronizer")
                return
            found = results["reset"].get(port)
            if found is None:
                fail(f"{where}: {label} from {port} rests on a reset path that fails above")
                return
            reaches = []
            for synchronizer in found:
                buffers = plural(synchronizer["depth"], "buffer")
                if synchronizer["entry"] == "D":
                    reaches.append(f"D of {synchronizer['first']} on {synchronizer['clock']} through {buffers} "
                                   f"(its output feeds stage2 and {synchronizer['scan']} scan SI)")
                else:
                    reaches.append(f"RESETN of {synchronizer['first']} and {synchronizer['second']} on "
                                   f"{synchronizer['clock']}, uninverted, through at most {buffers} "
                                   f"(no scan flops, stage1 D and both SETN tied high)")
            lines.append(f"{port} reaches only " + ", and ".join(reaches))
        clocks = sorted({synchronizer["clock"] for port in ports for synchronizer in results["reset"][port]})
        print(f"{where}: {label} from {' '.join(ports)}, into {' and '.join(clocks)}: " + "; ".join(lines))
        return

    label = "set_max_delay " + match["bound"] if match["bound"] else "set_false_path -hold"
    if match["launch"] == match["capture"]:
        fail(f"{where}: {label} inside {match['launch']} has no check")
        return
    print(f"{where}: {label} from {match['launch']} to {match['capture']}, between clocks, "
          f"not checked here (the crossings check of signoff)")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def scan_port_line(name, results):
    lines = []
    for kind, verb in (("scan_in", "reach one load"), ("scan_out", "have one driver")):
        side = results[kind]
        good = [port for port in side if side[port] is not None]
        depth = max((side[port][2] for port in good), default=0)
        lines.append(f"{len(good)} of {len(side)} {kind} ports {verb}, through at most {plural(depth, 'buffer')}")
    return f"exception_check: {name} scan ports: " + ", ".join(lines)


def tile_results(netlist):
    return {
        "scan_in": check_scan_inputs(netlist),
        "scan_out": check_scan_outputs(netlist),
        "scan_enable": check_scan_enable(netlist),
        "reset": {},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("tile_netlist", nargs="?", help="final tile netlist that the top was built against")
    parser.add_argument("--constraints", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                              os.pardir, "constraints"))
    arguments = parser.parse_args()

    if arguments.level == "tile":
        if arguments.tile_netlist:
            stop("the tile level takes one netlist")
        tile = Netlist(arguments.netlist)
        if tile.name != TILE:
            stop(f"{arguments.netlist} holds {tile.name}, not {TILE}")
        results = tile_results(tile)
        netlist = tile
    else:
        if not arguments.tile_netlist:
            stop("the top level needs the tile netlist too")
        tile = Netlist(arguments.tile_netlist)
        if tile.name != TILE:
            stop(f"{arguments.tile_netlist} holds {tile.name}, not {TILE}")
        inside = tile_results(tile)
        print(scan_port_line(f"{TILE} under the top", inside))
        netlist = Netlist(arguments.netlist, tile.ports)
        if netlist.name != "dfe_top":
            stop(f"{arguments.netlist} holds {netlist.name}, not dfe_top")
        results = {
            "scan_in": check_scan_inputs(netlist, inside["scan_in"]),
            "scan_out": check_scan_outputs(netlist, inside["scan_out"]),
            "scan_enable": check_scan_enable(netlist),
            "reset": {port: check_reset(netlist, port) for port in RESET_SYNCHRONIZERS},
        }
        if inside["scan_enable"] is None:
            results["scan_enable"] = None
        elif results["scan_enable"] is not None:
            results["scan_enable"]["inside"] = inside["scan_enable"]

    print(f"exception_check: {netlist.name} from {arguments.netlist}, {len(netlist.instances)} instances")
    print(scan_port_line(netlist.name, results))
    level = "dfe_tile" if arguments.level == "tile" else "dfe_top"
    for mode in ("func", "shift"):
        sdc = os.path.join(arguments.constraints, f"{level}_{mode}.sdc")
        commands, chains = sdc_commands(sdc)
        for number, command in commands:
            report(sdc, number, command, results, chains)

    if failures:
        print(f"exception_check: {len(failures)} failures")
        print("EXCEPTION CHECK FAIL")
        sys.exit(1)
    print("EXCEPTION CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        stop(f"stopped on {type(error).__name__}")
