#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
#
#   scripts/scan_shift.sh tile WORK_DIR TILE_NETLIST
#   scripts/scan_shift.sh top  WORK_DIR TOP_NETLIST TILE_NETLIST
set -euo pipefail

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
work=${2:-}
case "$level" in
  tile)
    [ $# -eq 3 ] || fail "usage: scan_shift.sh tile WORK_DIR TILE_NETLIST"
    top=dfe_tile
    chains=2
    netlists=("$3")
    defines=()
    ;;
  top)
    [ $# -eq 4 ] || fail "usage: scan_shift.sh top WORK_DIR TOP_NETLIST TILE_NETLIST"
    top=dfe_top
    chains=21
    netlists=("$3" "$4")
    defines=(-DSCAN_TOP)
    ;;
  *)
    fail "usage: scan_shift.sh tile|top WORK_DIR NETLIST..."
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist at $netlist"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models under $models"
command -v iverilog >/dev/null || fail "iverilog is not installed"
mkdir -p "$work"

# chain lengths and inversions, traced from scan_in to scan_out
python3 - "$top" "$chains" "${netlists[@]}" >"$work/chains.txt" <<'EOF' || trace_failed=1
import re
import sys
from collections import defaultdict, deque

top_name = sys.argv[1]
chain_count = int(sys.argv[2])
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# modules from the netlists
modules = {}
for path in sys.argv[3:]:
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = token_pattern.findall(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = {"ranges": {}, "instances": [], "aliases": []}
        modules[plain(tokens[position + 1])] = module
        statement = []
        position += 2
        while tokens[position] != "endmodule":
            word = tokens[position]
            position += 1
            if word != ";":
                statement.append(word)
                continue
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                body = statement[1:]
                if body and body[0] == "[":
                    for name in body[5:]:
                        if name != ",":
                            module["ranges"][plain(name)] = (int(body[1]), int(body[3]))
            elif head == "assign":
                equal = statement.index("=")
                module["aliases"].append((statement[1:equal], statement[equal + 1:]))
            elif head != "module" and len(statement) > 2:
                module["instances"].append(statement)
            statement = []


def bits_of(expression, ranges):
    """Net bits of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1))
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                high, low = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{name}[{expression[index + 2]}]")
                index += 4
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def connections_of(statement):
    index = statement.index("(")
    while index < len(statement):
        if statement[index] == ".":
            depth = 0
            end = index + 3
            while depth > 0 or statement[end] != ")":
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            yield plain(statement[index + 1]), statement[index + 3:end]
            index = end
        index += 1


# one flat net graph, with hierarchical names
parent = {}


def find(net):
    root = net
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[net] != root:
        parent[net], net = root, parent[net]
    return root


def union(first, second):
    parent[find(first)] = find(second)


def scoped(prefix, bit):
    return bit if bit.startswith("1'b") else prefix + bit


cells = {}


def flatten(module_name, prefix):
    module = modules[module_name]
    ranges = module["ranges"]
    for left, right in module["aliases"]:
        for target, source in zip(bits_of(left, ranges), bits_of(right, ranges)):
            union(prefix + target, scoped(prefix, source))
    for statement in module["instances"]:
        master = plain(statement[0])
        instance = prefix + plain(statement[1])
        if master in modules:
            inner_ranges = modules[master]["ranges"]
            for pin, expression in connections_of(statement):
                outer = bits_of(expression, ranges)
                inner = bits_of([pin], inner_ranges)
                if len(outer) != len(inner):
                    sys.exit(f"scan trace: {instance}.{pin} has {len(outer)} bits for {len(inner)}")
                for outside, inside in zip(outer, inner):
                    union(instance + "/" + inside, scoped(prefix, outside))
            flatten(master, instance + "/")
        else:
            pins = {}
            for pin, expression in connections_of(statement):
                bits = bits_of(expression, ranges)
                if len(bits) == 1:
                    pins[pin] = scoped(prefix, bits[0])
            cells[instance] = (master, pins)


if top_name not in modules:
    sys.exit(f"scan trace: no module {top_name} in the netlists")
flatten(top_name, "")

loads = defaultdict(list)
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        loads[find(net)].append((instance, master, pin))

scan_flop = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
inverter = re.compile(r"^(INV|CKINV)")
buffer = re.compile(r"^(BUF|HB\d|CKBUF)")

# Each step looks for the one scan input, or scan_out, that the net reaches
# through buffers and inverters. Functional loads of QN are passed over.
failures = 0
for chain in range(chain_count):
    net = find(f"scan_in[{chain}]")
    end = find(f"scan_out[{chain}]")
    length = 0
    inversions = 0
    seen = set()
    problem = None
    while net != end and problem is None:
        reached = []
        queue = deque([(net, 0)])
        visited = {net}
        while queue:
            current, inverted = queue.popleft()
            if current == end:
                reached.append((None, None, inverted))
                continue
            for instance, master, pin in loads[current]:
                if scan_flop.match(master) and pin == "SI":
                    reached.append((instance, master, inverted))
                elif (inverter.match(master) or buffer.match(master)) and pin == "A":
                    output = find(cells[instance][1].get("Y", instance + "/Y"))
                    if output not in visited:
                        visited.add(output)
                        queue.append((output, inverted + bool(inverter.match(master))))
        if not reached:
            problem = f"reaches neither a scan input nor scan_out after {length} flops"
            break
        if len(reached) > 1:
            problem = f"branches to {len(reached)} scan inputs after {length} flops"
            break
        instance, master, inverted = reached[0]
        inversions += inverted
        if instance is None:
            break
        if instance in seen:
            problem = f"loops back to {instance}"
        elif scan_flop.match(master).group(1) == "L":
            problem = f"holds the falling-edge flop {instance}, which the bench does not model"
        elif "QN" not in cells[instance][1]:
            problem = f"stops at {instance}, whose QN is open"
        else:
            seen.add(instance)
            length += 1
            inversions += 1
            net = find(cells[instance][1]["QN"])
    if problem:
        print(f"scan trace: chain {chain} {problem}", file=sys.stderr)
        failures += 1
    elif length == 0:
        print(f"scan trace: chain {chain} holds no flop", file=sys.stderr)
        failures += 1
    else:
        print(chain, length, inversions % 2)
sys.exit(1 if failures else 0)
EOF
plusargs=()
while read -r chain length invert; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done <"$work/chains.txt"
[ ${#plusargs[@]} -gt 0 ] || fail "no chain could be traced"

# The kit's models exist for RVT only, and the flavours share their function.
sources=()
index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  copy=$work/netlist${index}_rvt.v
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" >"$copy"
  sources+=("$copy")
done
if [ "$level" = top ]; then
  sources+=("$project"/tb/macros/*.sv)
fi

# The kit's flops switch with no delay, so behind a deeper branch of the clock
# tree a flop would already see its neighbour's new value. A working copy of
# their models gives every flop and latch output 10 ps.
sed -E 's/^([[:space:]]*)buf \((Q|QN), /\1buf #0.01 (\2, /' "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  >"$work/sequential_models.v"
[ "$(grep -c 'buf #0.01' "$work/sequential_models.v")" -gt 0 ] || fail "no flop output found in the kit's models"

# compile and run
iverilog -g2012 "${defines[@]}" -s dfe_scan_tb -o "$work/scan.vvp" \
  "$project/tb/dfe_scan_tb.sv" "${sources[@]}" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$work/sequential_models.v" "$models/empty.v" \
  >"$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
vvp -n "$work/scan.vvp" "${plusargs[@]}" >"$work/shift.log" 2>&1 || shift_failed=1
grep '^chain' "$work/shift.log" || true

if [ "${shift_failed:-0}" -ne 0 ] || ! grep -qx 'SCAN PASS' "$work/shift.log"; then
  fail "shift failed, see $work/shift.log"
fi
if [ "${trace_failed:-0}" -ne 0 ]; then
  fail "a chain could not be traced"
fi
echo "SCAN PASS"
