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
rm -f "$work/scan_sizes.txt"

# chain lengths and inversions, traced from scan_in to scan_out, and the probes
# of every chain flop, clock gate and memory for the capture bench
python3 - "$top" "$chains" "$work" "$project/tb/macros" "${netlists[@]}" >"$work/chains.txt" <<'EOF' || trace_failed=1
import re
import sys
from collections import defaultdict, deque

top_name = sys.argv[1]
chain_count = int(sys.argv[2])
work = sys.argv[3]
memory_models = sys.argv[4]
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# modules from the netlists
modules = {}
for path in sys.argv[5:]:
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
places = {}


def flatten(module_name, prefix, place):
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
            flatten(master, instance + "/", place + [plain(statement[1])])
        else:
            pins = {}
            for pin, expression in connections_of(statement):
                bits = bits_of(expression, ranges)
                if len(bits) == 1:
                    pins[pin] = scoped(prefix, bits[0])
            cells[instance] = (master, pins)
            places[instance] = place + [plain(statement[1])]


if top_name not in modules:
    sys.exit(f"scan trace: no module {top_name} in the netlists")
flatten(top_name, "", [])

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
flops = []
for chain in range(chain_count):
    net = find(f"scan_in[{chain}]")
    end = find(f"scan_out[{chain}]")
    length = 0
    inversions = 0
    seen = set()
    order = []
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
            order.append((instance, inversions % 2))
            net = find(cells[instance][1]["QN"])
    if problem:
        print(f"scan trace: chain {chain} {problem}", file=sys.stderr)
        failures += 1
    elif length == 0:
        print(f"scan trace: chain {chain} holds no flop", file=sys.stderr)
        failures += 1
    else:
        print(chain, length, inversions % 2)
        for place, (instance, parity) in enumerate(order, 1):
            flops.append((chain, place, parity, (inversions - parity) % 2, instance))


def reference(instance, pin):
    names = []
    for name in places[instance]:
        simple = re.fullmatch(r"[A-Za-z_][\w$]*", name)
        names.append(name if simple else "\\" + name + " ")
    return "dut." + ".".join(names) + "." + pin


# Flops in chain order: chain, place from scan_in, inversions from scan_in to
# the flop's QN and from its QN to scan_out, and name.
with open(f"{work}/scan_flops.txt", "w") as table:
    for chain, place, parity_in, parity_out, instance in flops:
        table.write(f"{chain} {place} {parity_in} {parity_out} {instance}\n")

gates = sorted(name for name, (master, pins) in cells.items() if master.startswith("ICG"))
memories = sorted((name, master) for name, (master, pins) in cells.items()
                  if re.fullmatch(r"fake(ram7?|regfile)_\d+x\d+", master))
with open(f"{work}/scan_probes.svh", "w") as probes:
    probes.write("task read_flops;\n")
    for index, (chain, place, parity_in, parity_out, instance) in enumerate(flops):
        for pin, target in (("D", "flop_d"), ("CLK", "flop_clock"), ("QN", "flop_qn")):
            probes.write(f"  {target}[{index}] = {reference(instance, pin)};\n")
    probes.write("endtask\n\ntask read_gates;\n")
    for index, gate in enumerate(gates):
        probes.write(f"  gate_enable[{index}] = {reference(gate, 'ENA')};\n")
    probes.write("endtask\n\n")

    # Memory words and outputs start at random values, as at power-up, so that
    # a read of an unwritten word or a macro not yet read gives no unknown value.
    probes.write("task fill_memories;\n")
    for memory, master in memories:
        depth = master.split("_")[-1].split("x")[0]
        random = "{$urandom, $urandom, $urandom, $urandom}"
        probes.write(f"  for (int word = 0; word < {depth}; word++) begin\n")
        probes.write(f"    {reference(memory, 'mem')}[word] = {random};\n")
        probes.write("  end\n")
        try:
            model = open(f"{memory_models}/{master}.sv").read()
        except OSError:
            sys.exit(f"scan trace: no model of {master} in {memory_models}")
        for output in re.findall(r"output\s+logic\s*(?:\[[^]]*\]\s*)?(\w+)", model):
            probes.write(f"  {reference(memory, output)} = {random};\n")
    probes.write("endtask\n")
with open(f"{work}/scan_sizes.txt", "w") as sizes:
    sizes.write(f"{len(flops)} {len(gates)}\n")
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

[ -s "$work/scan_sizes.txt" ] || fail "the trace wrote no probes"
read -r flop_count gate_count <"$work/scan_sizes.txt"
[ "$flop_count" -gt 0 ] || fail "no chain flop to probe"
[ "$gate_count" -gt 0 ] || fail "the netlist holds no clock gate"

# Capture bench. It runs the design in mode func, enters shift with the clock
# gates closed and loads a pattern, then twice applies one capture edge and
# unloads, the first time while loading the complement.
cat >"$work/dfe_scan_capture_tb.sv" <<'EOF'
`timescale 1ns / 1ps

module dfe_scan_capture_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
  localparam int FUNC_CYCLES = 256;
`else
  localparam int CHAINS = 2;
  localparam int FUNC_CYCLES = 16;
`endif
  localparam int FLOPS = `FLOPS;
  localparam int GATES = `GATES;
  localparam int MARGIN = 32;

  logic clk = 1'b0;
  logic scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic rst_n = 1'b0;

  dfe_top dut (
    .clk         (clk),
    .reg_clk     (clk),
    .rst_n       (rst_n),
    .reg_rst_n   (rst_n),
    .in_valid    (1'b0),
    .in_row      ('0),
    .out_valid   (),
    .out_row     (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic [383:0] row_data = '0;
  logic [95:0] tap_data = '0;

  // Strobes stay low, so no bank's load condition is true.
  dfe_tile dut (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (1'b0),
    .row_start    (1'b0),
    .row_next     (1'b0),
    .tap_data     (tap_data),
    .tap_beat     ('0),
    .tap_load     (1'b0),
    .soft_valid   (),
    .soft_data    (),
    .sample_valid (),
    .sample_data  (),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  logic [FLOPS-1:0] flop_d;
  logic [FLOPS-1:0] flop_clock;
  logic [FLOPS-1:0] flop_qn;
  logic [GATES-1:0] gate_enable;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] clock_before;
  logic [FLOPS-1:0] state_before;
  logic [FLOPS-1:0] d_before;

`include "scan_probes.svh"

  int flop_chain [FLOPS];
  string flop_name [FLOPS];
  bit parity_in [FLOPS];
  bit parity_out [FLOPS];
  int first [CHAINS];
  int length [CHAINS];
  int load_errors [CHAINS];
  int took_d [2][CHAINS];
  int held [2][CHAINS];
  int unknown_d [CHAINS];
  int capture_errors [CHAINS];
  int unload_checked [CHAINS];
  int unload_errors [CHAINS];
  int through_errors [CHAINS];
  int longest;
  int cycles;
  int closed;
  bit failed;

  // Pseudo-random bit for each pass, chain and cycle. Pass 2 loads the
  // complement of pass 1, so that a gate enabled by one loaded flop opens at
  // one of the two capture edges.
  function automatic bit pattern(int pass, int chain, int cycle);
    logic [31:0] mixed;
    if (pass == 2) begin
      return !pattern(1, chain, cycle);
    end
    mixed = (32'(cycle) * 32'h9e3779b1) ^ (32'(chain) * 32'h85ebca77) ^ (32'(pass) * 32'hc2b2ae35);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[20];
  endfunction

  task tick;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // scan_enable changes with the clock stopped for one shift period
  task set_scan_enable(input logic value);
    scan_enable = value;
    #10;
  endtask

  // One pass through every chain. Bit s goes in before edge s and is seen at
  // scan_out before edge s + length, as in the plain shift bench. Before that,
  // scan_out shows the flops' earlier contents, last flop first.
  task shift(input int pass, input bit unload);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int last;
        int index;
        if (length[chain] == 0) continue;
        last = first[chain] + length[chain] - 1;
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern(pass, chain, cycle - length[chain]) ^ parity_in[last] ^ parity_out[last])) begin
            if (through_errors[chain] < 4) begin
              $display("chain %0d: pass %0d cycle %0d scan_out %b", chain, pass, cycle, scan_out[chain]);
            end
            through_errors[chain]++;
          end
        end else if (unload) begin
          index = last - cycle;
          unload_checked[chain]++;
          if (scan_out[chain] !== (captured[index] ^ parity_out[index])) begin
            if (unload_errors[chain] < 4) begin
              $display("chain %0d: unload of %s gave %b, expected %b", chain, flop_name[index], scan_out[chain],
                       captured[index] ^ parity_out[index]);
            end
            unload_errors[chain]++;
          end
        end
        scan_in[chain] = pattern(pass, chain, cycle);
      end
      tick();
    end
  endtask

  // every chain flop must hold its bit of the pass
  task check_load(input int pass);
    read_flops();
    for (int index = 0; index < FLOPS; index++) begin
      int chain;
      chain = flop_chain[index];
      if (flop_qn[index] !== (pattern(pass, chain, cycles - (index - first[chain] + 1)) ^ parity_in[index])) begin
        if (load_errors[chain] < 4) begin
          $display("chain %0d: %s holds %b after pass %0d", chain, flop_name[index], flop_qn[index], pass);
        end
        load_errors[chain]++;
      end
    end
  endtask

  // One capture edge with scan_enable low. A flop whose clock rises takes D,
  // and one behind a closed gate keeps its bit. The memories are no part of the
  // scan state and may hold words written from unknown flops in mode func, so
  // they get new random contents first.
  task capture(input int round);
    set_scan_enable(1'b0);
    fill_memories();
    #4;
    read_flops();
    d_before = flop_d;
    clock_before = flop_clock;
    state_before = flop_qn;
    #1 clk = 1'b1;
    #1;
    read_flops();
    for (int index = 0; index < FLOPS; index++) begin
      int chain;
      chain = flop_chain[index];
      if (clock_before[index] !== 1'b0 || $isunknown(flop_clock[index])) begin
        if (capture_errors[chain] < 4) begin
          $display("chain %0d: %s has an unknown clock at capture %0d", chain, flop_name[index], round);
        end
        capture_errors[chain]++;
        captured[index] = 1'bx;
        continue;
      end
      if (flop_clock[index]) begin
        took_d[round - 1][chain]++;
        if ($isunknown(d_before[index])) begin
          if (unknown_d[chain] < 4) begin
            $display("chain %0d: %s takes an unknown D at capture %0d", chain, flop_name[index], round);
          end
          unknown_d[chain]++;
        end
        captured[index] = ~d_before[index];
      end else begin
        held[round - 1][chain]++;
        captured[index] = state_before[index];
      end
      if (flop_qn[index] !== captured[index]) begin
        if (capture_errors[chain] < 4) begin
          $display("chain %0d: %s holds %b after capture %0d, expected %b", chain, flop_name[index], flop_qn[index],
                   round, captured[index]);
        end
        capture_errors[chain]++;
      end
    end
    #4 clk = 1'b0;
  endtask

  initial begin
    int table_file;
    int chain;
    int place;
    int inverted_in;
    int inverted_out;
    string name;
    string table_name;

    // chain order, inversions and names from the netlist trace
    if (!$value$plusargs("flops=%s", table_name)) begin
      $fatal(1, "no +flops table");
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $fatal(1, "cannot open %s", table_name);
    end
    for (int index = 0; index < FLOPS; index++) begin
      if ($fscanf(table_file, "%d %d %d %d %s\n", chain, place, inverted_in, inverted_out, name) != 5) begin
        $fatal(1, "%s: line %0d cannot be read", table_name, index + 1);
      end
      flop_chain[index] = chain;
      flop_name[index] = name;
      parity_in[index] = 1'(inverted_in);
      parity_out[index] = 1'(inverted_out);
      if (place == 1) begin
        first[chain] = index;
      end
      length[chain] = place;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;

    // reset, then functional cycles with every load condition false
    fill_memories();
    repeat (16) tick();
`ifdef SCAN_TOP
    rst_n = 1'b1;
    repeat (FUNC_CYCLES) tick();
`else
    rst = 1'b0;
    enable = 1'b1;
    repeat (FUNC_CYCLES) begin
      row_data = {12{$urandom}};
      tap_data = {3{$urandom}};
      tick();
    end
    enable = 1'b0;
    repeat (2) tick();
`endif
    read_gates();
    closed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      closed += gate_enable[gate] === 1'b0;
    end
    $display("clock gates with their enable low at the entry to shift: %0d of %0d", closed, GATES);

    // load from mode func, two captures, each unloaded bit for bit
    set_scan_enable(1'b1);
    shift(1, 0);
`ifndef SCAN_TOP
    enable = 1'b1;
`endif
    for (int round = 1; round <= 2; round++) begin
      check_load(round);
      capture(round);
      set_scan_enable(1'b1);
      shift(round + 1, 1);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: not traced, not checked", chain);
        failed = 1;
        continue;
      end
      $display("chain %0d: %0d flops, %0d wrong after the loads, took D %0d and %0d, held %0d and %0d, %0d unknown D, %0d wrong after capture, %0d of %0d unloaded bits wrong, %0d wrong through",
               chain, length[chain], load_errors[chain], took_d[0][chain], took_d[1][chain], held[0][chain],
               held[1][chain], unknown_d[chain], capture_errors[chain], unload_errors[chain], unload_checked[chain],
               through_errors[chain]);
      if (load_errors[chain] || capture_errors[chain] || unload_errors[chain] || through_errors[chain]
          || unknown_d[chain] || took_d[0][chain] + took_d[1][chain] == 0
          || unload_checked[chain] != 2 * length[chain]) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("CAPTURE FAIL");
      $fatal(1, "capture mismatch");
    end
    $display("CAPTURE PASS");
    $finish;
  end

endmodule
EOF

# compile both benches, then run them side by side
cells=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$work/sequential_models.v" "$models/empty.v")
iverilog -g2012 "${defines[@]}" -s dfe_scan_tb -o "$work/scan.vvp" \
  "$project/tb/dfe_scan_tb.sv" "${sources[@]}" "${cells[@]}" \
  >"$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
iverilog -g2012 "${defines[@]}" -DFLOPS="$flop_count" -DGATES="$gate_count" -I "$work" -s dfe_scan_capture_tb \
  -o "$work/capture.vvp" "$work/dfe_scan_capture_tb.sv" "${sources[@]}" "${cells[@]}" \
  >"$work/compile_capture.log" 2>&1 || fail "iverilog failed on the capture bench, see $work/compile_capture.log"
vvp -n "$work/scan.vvp" "${plusargs[@]}" >"$work/shift.log" 2>&1 &
shift_run=$!
vvp -n "$work/capture.vvp" +flops="$work/scan_flops.txt" >"$work/capture.log" 2>&1 || capture_failed=1
wait "$shift_run" || shift_failed=1
grep '^chain' "$work/shift.log" || true
grep -E '^(chain|clock gates)' "$work/capture.log" || true

if [ "${shift_failed:-0}" -ne 0 ] || ! grep -qx 'SCAN PASS' "$work/shift.log"; then
  fail "shift failed, see $work/shift.log"
fi
if [ "${capture_failed:-0}" -ne 0 ] || ! grep -qx 'CAPTURE PASS' "$work/capture.log"; then
  fail "shift from func or capture failed, see $work/capture.log"
fi
if [ "${trace_failed:-0}" -ne 0 ]; then
  fail "a chain could not be traced"
fi
echo "SCAN PASS"
