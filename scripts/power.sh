#!/usr/bin/env bash
# Power of the final layouts at the typical corner, with the activity of the top bench's workload run
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: power.sh WORK [TILE_RESULTS TOP_RESULTS TILE_VIEWS]" >&2
  exit 2
fi
work=$(realpath -m "$1")
tile_results=$(realpath "${2:-build/dfe_tile/results/asap7/dfe_tile/base}")
top_results=$(realpath "${3:-build/dfe_top/results/asap7/dfe_top/eco}")
tile_views=$(realpath "${4:-build/dfe_top/tile_views}")
project=$(realpath "$(dirname "$0")/..")
source_dir=$(realpath "${POWER_SOURCE:-$project}")
jobs=${POWER_JOBS:-3}
build=${POWER_BUILD:-$(git -C "$tile_results" rev-parse --short HEAD 2>/dev/null || echo unknown)}
mkdir -p "$work"

fail() {
  echo "power: $*"
  echo "POWER FAIL"
  exit 1
}

# write a generated file only when it changes, so that the benches are not rebuilt for nothing
update() {
  if ! cmp -s "$1.new" "$1"; then
    mv "$1.new" "$1"
  else
    rm "$1.new"
  fi
}

for file in "$tile_results"/6_final.{odb,spef,sdc,v} "$top_results"/6_final.{odb,spef,sdc,v} \
  "$tile_views/dfe_tile_typical.lib"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done

cd "$source_dir"
libs=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/dfe_tile/config.mk \
  WORK_HOME="$work/orfs" print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')
[ -n "$libs" ] || fail "the platform gave no typical Liberty files"
memory_libs=$(echo "$FLOW_HOME"/platforms/asap7/lib/NLDM/{fakeregfile_128x64,fakeram_256x128,fakeram7_64x28}.lib)

# dump window
# The run dumps SAIF from the start of the bench's throughput window and ends at its end,
# because Verilator's SAIF writer counts on to the end of the run whatever $dumpoff says.
cat > "$work/power_window.sv.new" <<'EOF'
module power_window;
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, dfe_tb.dut);
      #(to_ns - from_ns);
      $display("power window %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind dfe_tb power_window u_power_window ();
EOF
update "$work/power_window.sv"

# cell models for the netlists
# Yosys writes a model of every cell from its Liberty function. It reads no statetable, so
# the clock gates get a latch model of their own.
mkdir -p "$work/models"
read_cells=""
for lib in $libs; do
  read_cells+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
yosys -q -p "$read_cells proc; opt_clean; write_verilog -noattr $work/models/cells.v.new" > "$work/models.log" 2>&1 ||
  fail "yosys could not write the cell models, see $work/models.log"
update "$work/models/cells.v"
for lib in $libs; do
  gzip -cdf "$lib" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
done | sort -u | while read -r gate; do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg enable_latched;\n' "$gate"
  printf '  always_latch if (!CLK) enable_latched = ENA | SE;\n  assign GCLK = CLK & enable_latched;\nendmodule\n\n'
done > "$work/models/gates.v.new"
update "$work/models/gates.v"
grep -q "^module ICG" "$work/models/gates.v" || fail "no clock gate cell in the typical Liberty files"

# benches: the RTL, and the final netlists of both levels
read -r -a design_files < <(python3 -c 'import json; print(" ".join(json.load(open("designs/dfe_top.json"))["files"]))')
read -r -a memory_models < <(python3 -c 'import json; print(" ".join(json.load(open("designs/dfe_top.json"))["bench"]["files"][:-1]))')
rtl_files=("${design_files[@]}" "${memory_models[@]}" tb/dfe_tb.sv)
gate_files=("$work/models/cells.v" "$work/models/gates.v" "${memory_models[@]}" "$top_results/6_final.v"
  "$tile_results/6_final.v" tb/dfe_tb.sv)

# Signals whose names begin with an underscore, as most netlist nets do, are traced only on request.
build_bench() {
  local name=$1
  shift
  local command=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dfe_tb
    --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 4096 -Itb/macros -j "$jobs"
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/$name" -o bench "$@")
  echo "${command[*]}" > "$work/$name.cmd.new"
  update "$work/$name.cmd"
  if [ -x "$work/$name/bench" ] && [ -z "$(find "$work/$name.cmd" "$@" -newer "$work/$name/bench")" ]; then
    return
  fi
  "${command[@]}" > "$work/${name}_build.log" 2>&1 || fail "the $name bench did not build, see $work/${name}_build.log"
}

build_bench rtl "${rtl_files[@]}" "$work/power_window.sv"
build_bench gates "${gate_files[@]}" "$work/power_window.sv"

# workload runs, whole and then over their throughput window
period_ns=1
for bench in rtl gates; do
  "$work/$bench/bench" +test=workload +period_ns=$period_ns > "$work/${bench}_workload.log" 2>&1 || true
  tail -n 5 "$work/${bench}_workload.log" | grep -q "^BENCH PASS" ||
    fail "the workload run does not pass on the $bench bench, see $work/${bench}_workload.log"
done
from_ns=$(awk '/^FIGURE window_start_ns/ {print $3}' "$work/rtl_workload.log")
to_ns=$(awk '/^FIGURE window_end_ns/ {print $3}' "$work/rtl_workload.log")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the workload run printed no throughput window"
grep -q "^FIGURE window_start_ns $from_ns\$" "$work/gates_workload.log" ||
  fail "the gate-level workload run has another throughput window"

for bench in rtl gates; do
  "$work/$bench/bench" +test=workload +period_ns=$period_ns +power_from_ns="$from_ns" +power_to_ns="$to_ns" \
    +power_file="$work/$bench.saif" > "$work/${bench}_window.log" 2>&1 || true
  grep -q "^power window" "$work/${bench}_window.log" ||
    fail "the $bench window run did not reach its end, see $work/${bench}_window.log"
done

# declared bit offsets
# Verilator numbers the SAIF bits of an RTL vector from 0, while the netlists keep the
# declared index (z[15:1]), so the offsets come from the RTL as synthesis reads it.
yosys -q -p "read_slang ${memory_models[*]} ${design_files[*]} --top dfe_top; hierarchy -top dfe_top; flatten; write_json $work/nets.json" \
  > "$work/nets.log" 2>&1 || fail "yosys could not read the RTL, see $work/nets.log"

# activity tables under dfe_tb/dut: name, transitions per second, share of time high
cat > "$work/activity.py" <<'EOF'
import json
import re
import sys

saif, nets, from_ns, to_ns, out = sys.argv[1:6]
window = (float(to_ns) - float(from_ns)) * 1e-9
offsets = {}
if nets != "-":
    offsets = {name: net["offset"] for name, net in json.load(open(nets))["modules"]["dfe_top"]["netnames"].items()
               if net.get("offset", 0)}
net_line = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).* \(TC (\d+)\)\)$")
stack = []
path = []
scale = None
written = 0
with open(saif) as handle, open(out, "w") as table:
    for line in handle:
        line = line.strip()
        if line.startswith("(SAIFILE"):
            stack.append("file")
        elif line.startswith("(INSTANCE "):
            stack.append("instance")
            path.append(line.split()[1].replace("\\", ""))
        elif line.startswith("(NET"):
            stack.append("net")
        elif line == ")":
            if stack.pop() == "instance":
                path.pop()
        elif line.startswith("(TIMESCALE"):
            scale = {"1fs": 1e-15, "1ps": 1e-12, "1ns": 1e-9}[line[10:-1].replace(" ", "")]
        elif line.startswith("(DURATION"):
            duration = int(line[9:-1]) * scale * 1e9
            if abs(duration - float(to_ns)) > 1.0:
                sys.exit(f"power: {saif} ends at {duration:.1f} ns, not at {to_ns} ns")
        elif stack and stack[-1] == "net":
            match = net_line.match(line)
            if not match:
                sys.exit(f"power: cannot read this line of {saif}: {line[:80]}")
            if path[:2] != ["dfe_tb", "dut"]:
                continue
            name = ".".join(path[2:] + [match.group(1).replace("\\", "")])
            bit = re.match(r"^(.*)\[(\d+)\]$", name)
            if bit and bit.group(1) in offsets:
                name = f"{bit.group(1)}[{int(bit.group(2)) + offsets[bit.group(1)]}]"
            density = int(match.group(4)) / window
            duty = min(1.0, int(match.group(3)) * scale / window)
            table.write(f"{name} {density:.6g} {duty:.6g}\n")
            written += 1
if stack:
    sys.exit(f"power: {saif} ends inside an open scope")
if written == 0:
    sys.exit(f"power: no signal under dfe_tb/dut in {saif}")
print(f"power: {written} bits of {saif} from {from_ns} to {to_ns} ns")
EOF
python3 "$work/activity.py" "$work/rtl.saif" "$work/nets.json" "$from_ns" "$to_ns" "$work/rtl.txt" || fail "no RTL activity table"
python3 "$work/activity.py" "$work/gates.saif" - "$from_ns" "$to_ns" "$work/gates.txt" || fail "no gate-level activity table"

# rising edges at the clock pins of the memories, from the gate-level run
# The SAIF writer adds one transition for a bit that is high when the dump starts, so half the
# transition count, rounded down, is exact for a pin that ends the window in the state in which
# it began and one too high or too low otherwise. The clk port must give the window's cycles.
cat > "$work/macro_edges.py" <<'EOF'
import json
import re
import sys

saif, netlist, from_ns, to_ns, period_ns, out = sys.argv[1:7]
libraries = sys.argv[7:]

clock_pins = {}
for library in libraries:
    cell = pin = None
    for line in open(library):
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell, pin = match.group(1), None
            clock_pins[cell] = []
        elif match := re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line):
            pin = match.group(2) if match.group(1) == "pin" else None
        elif re.match(r"\s*clock\s*:\s*true\s*;", line) and cell and pin:
            clock_pins[cell].append(pin)
for cell, pins in clock_pins.items():
    if not pins:
        sys.exit(f"power: no clock pin in the Liberty cell {cell}")
if not clock_pins:
    sys.exit("power: no memory cell in the Liberty files")

text = open(netlist).read()
instances = {name.lstrip("\\"): cell for cell, name in
             re.findall(rf"^\s*({'|'.join(clock_pins)})\s+(\\\S+|\w+)\s*\(", text, re.M)}
if not instances:
    sys.exit(f"power: no memory instance in {netlist}")

net_line = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\).* \(TC (\d+)\)\)$")
transitions = {}
stack = []
path = []
with open(saif) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("(SAIFILE"):
            stack.append("file")
        elif line.startswith("(INSTANCE "):
            stack.append("instance")
            path.append(line.split()[1].replace("\\", ""))
        elif line.startswith("(NET"):
            stack.append("net")
        elif line == ")":
            if stack.pop() == "instance":
                path.pop()
        elif stack and stack[-1] == "net" and path[:2] == ["dfe_tb", "dut"]:
            scope = ".".join(path[2:])
            if scope != "" and scope not in instances:
                continue
            match = net_line.match(line)
            if not match:
                sys.exit(f"power: cannot read this line of {saif}: {line[:80]}")
            transitions[scope, match.group(1)] = int(match.group(2))
if stack:
    sys.exit(f"power: {saif} ends inside an open scope")

cycles = round((float(to_ns) - float(from_ns)) / float(period_ns))
if ("", "clk") not in transitions:
    sys.exit(f"power: no clk port under dfe_tb/dut in {saif}")
clock_edges = transitions["", "clk"] // 2
if clock_edges != cycles:
    sys.exit(f"power: the clk port takes {clock_edges} rising edges in a window of {cycles} cycles")
pins = []
for instance, cell in sorted(instances.items()):
    for pin in clock_pins[cell]:
        if (instance, pin) not in transitions:
            sys.exit(f"power: no clock pin {pin} of {instance} ({cell}) in {saif}")
        count = transitions[instance, pin]
        pins.append({"instance": instance, "macro": cell, "pin": pin, "transitions": count, "edges": count // 2})
json.dump({"cycles": cycles, "clk_port_edges": clock_edges, "pins": pins}, open(out, "w"), indent=1)
print(f"power: {len(pins)} clock pins of {len(instances)} memories, {cycles} cycles")
EOF
python3 "$work/macro_edges.py" "$work/gates.saif" "$top_results/6_final.v" "$from_ns" "$to_ns" "$period_ns" \
  "$work/macro_edges.json" $memory_libs || fail "no clock edges of the memories"

# report_power on each final database
# From the RTL run, flop outputs, the level's input ports and the outputs of memories and
# tiles take the table's activity, and OpenSTA propagates it through the logic. From the
# gate-level run, the driver of every net that the table names takes that net's activity.
cat > "$work/power.tcl" <<'EOF'
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

set prefix $::env(POWER_PREFIX)
set activity [dict create]
set table [open $::env(POWER_TABLE)]
while {[gets $table line] >= 0} {
  lassign $line name density duty
  if {$prefix eq "" || [string first $prefix $name] == 0} {
    dict set activity [string range $name [string length $prefix] end] [list $density $duty]
  }
}
close $table

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set ports 0
set data_ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [plain_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set duty 0.0
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    sta::set_power_input_port_activity $port $density $duty
    incr ports
  }
  lappend data_ports $port $duty
}

set annotated 0
set missed {}
if {$::env(POWER_MODE) eq "registers"} {
  foreach cell [get_cells *] {
    set name [plain_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {![regexp {^(.*)\$_\w+_$} $name -> key] || ![dict exists $activity $key]} {
        lappend missed $name
        continue
      }
      lassign [dict get $activity $key] density duty
      # Almost every flop of the kit drives QN with the inverse of its RTL register, which the
      # gate-level run confirms.
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin lib_pin_name] eq "QN"} {
          sta::set_power_pin_activity $pin $density [expr {1.0 - $duty}]
        } else {
          sta::set_power_pin_activity $pin $density $duty
        }
      }
      incr annotated
    } elseif {![regexp {_ASAP7_75t_} $master]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set key "$name.[string map {\\ {}} [get_property $pin lib_pin_name]]"
        if {[dict exists $activity $key]} {
          lassign [dict get $activity $key] density duty
          sta::set_power_pin_activity $pin $density $duty
        }
      }
    }
  }
} else {
  set data_drivers {}
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      continue
    }
    set name [plain_name $net]
    if {![dict exists $activity $name]} {
      lappend missed $name
      continue
    }
    lassign [dict get $activity $name] density duty
    foreach pin $drivers {
      sta::set_power_pin_activity $pin $density $duty
      if {![sta::is_clock $pin]} {
        lappend data_drivers $pin $duty
      }
    }
    incr annotated
  }
}
set total [expr {$annotated + [llength $missed]}]
puts "ACTIVITY $::env(POWER_MODE) $annotated of $total, input ports $ports"
foreach name [lrange $missed 0 9] {
  puts "not in the table: $name"
}
report_activity_annotation
report_power -digits 4
puts "REPORT workload"
report_power -format json -digits 6

# memories and tiles one by one
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_} $master]} {
    puts "INSTANCE [plain_name $cell] $master [sta::instance_power $cell $scene]"
  }
}

# flop clock pins alone
# Every driver outside the clock network keeps its share of time high but stops toggling, so a
# flop draws only what its clock pin takes at each edge that reaches it. The share of time high
# weights the clock pin's state-dependent tables as in the workload report.
if {$::env(POWER_MODE) eq "nets"} {
  foreach {pin duty} $data_drivers {
    sta::set_power_pin_activity $pin 0 $duty
  }
  foreach {port duty} $data_ports {
    sta::set_power_input_port_activity $port 0 $duty
  }
  puts "HELD [expr {[llength $data_drivers] / 2}] drivers, [expr {[llength $data_ports] / 2}] input ports"
  puts "REPORT clock_edges"
  report_power -format json -digits 6
}
EOF

{
  for mode in registers nets; do
    table=$work/rtl.txt
    [ "$mode" = nets ] && table=$work/gates.txt
    for tile in 0 1 2 3 4 5 6 7; do
      echo "tile${tile}_$mode $mode $table $tile_results u_tile$tile. $libs"
    done
    echo "top_$mode $mode $table $top_results - $libs $memory_libs $tile_views/dfe_tile_typical.lib"
  done
} > "$work/sessions.txt"

run_session() {
  local name mode table results prefix libs
  read -r name mode table results prefix libs <<< "$1"
  [ "$prefix" = "-" ] && prefix=""
  POWER_MODE=$mode POWER_TABLE=$table POWER_PREFIX=$prefix POWER_LIBS="$libs" POWER_DB=$results/6_final.odb \
    POWER_SDC=$results/6_final.sdc POWER_SPEF=$results/6_final.spef \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$work/power.tcl" > "$work/$name.log" 2>&1
}
export -f run_session
export work
xargs -P "$jobs" -I {} bash -c 'run_session "$@"' _ {} < "$work/sessions.txt" || fail "a report_power session failed"

# figures
cat > "$work/figures.py" <<'EOF'
import json
import math
import re
import sys

work, from_ns, to_ns, period_ns, build, tile_layout, top_layout = sys.argv[1:8]
sessions = {f"u_tile{tile}": f"tile{tile}" for tile in range(8)} | {"top": "top"}
groups = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
kinds = ("internal", "switching", "leakage", "total")


def fail(message):
    sys.exit(f"power: {message}")


def report(text, name, log):
    found = re.search(rf"^REPORT {name}\n(\{{.*?^\}})$", text, re.M | re.S)
    if not found:
        fail(f"{log} holds no {name} report")
    try:
        table = json.loads(found.group(1))
    except json.JSONDecodeError as error:
        fail(f"cannot read the {name} report of {log}: {error}")
    figures = {}
    for group in groups:
        for kind in kinds:
            value = table.get(group, {}).get(kind)
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                fail(f"{log}: no {kind} power of {group} in the {name} report")
            figures[group, kind] = 1e3 * value
    return figures


edges = json.load(open(f"{work}/macro_edges.json"))
memory_instances = {pin["instance"]: pin["macro"] for pin in edges["pins"]}
read = {}
for mode in ("registers", "nets"):
    for level, session in sessions.items():
        log = f"{session}_{mode}.log"
        text = open(f"{work}/{log}").read()
        activity = re.search(rf"^ACTIVITY {mode} (\d+) of (\d+), input ports (\d+)$", text, re.M)
        if not activity:
            fail(f"{log} holds no activity line")
        # Flops of two-dimensional arrays and recoded state machines have no RTL name to match.
        annotated, total = int(activity.group(1)), int(activity.group(2))
        if annotated < (0.90 if mode == "registers" else 0.95) * total:
            fail(f"{level}, {mode}: only {annotated} of {total} took the workload's activity")
        entry = {"annotated": annotated, "total": total, "workload": report(text, "workload", log), "instances": {}}
        for line in re.findall(r"^INSTANCE.*$", text, re.M):
            match = re.match(r"^INSTANCE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
            try:
                values = [1e3 * float(value) for value in match.groups()[2:]]
            except (AttributeError, ValueError):
                fail(f"cannot read this line of {log}: {line[:80]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"cannot read this line of {log}: {line[:80]}")
            entry["instances"][match.group(1)] = match.group(2), values
        macros = entry["workload"]["Macro", "total"]
        listed = sum(values[3] for _, values in entry["instances"].values())
        if abs(macros - listed) > 1e-4 * macros + 1e-6:
            fail(f"{log}: macros draw {macros:.4f} mW, but the instances listed add up to {listed:.4f} mW")
        if entry["workload"]["Pad", "total"] != 0.0:
            fail(f"{log}: pad cells draw power")
        if mode == "nets":
            if not re.search(r"^HELD \d+ drivers, \d+ input ports$", text, re.M):
                fail(f"{log} holds no line on the held drivers")
            entry["edges"] = report(text, "clock_edges", log)
        read[level, mode] = entry

found = {name for name, (master, _) in read["top", "nets"]["instances"].items() if master in memory_instances.values()}
if found != set(memory_instances):
    fail(f"the top session lists the memories {sorted(found)}, the netlist {sorted(memory_instances)}")
for level in sessions:
    if level != "top" and read["top", "nets"]["instances"].get(level, ("",))[0] != "dfe_tile":
        fail(f"the top session lists no tile {level}")

# gate-level groups, with the clock split into tree cells and flop clock pins
levels = {}
for level in sessions:
    workload, clock_edges = read[level, "nets"]["workload"], read[level, "nets"]["edges"]
    data = workload["Sequential", "switching"] + workload["Combinational", "internal"] + \
        workload["Combinational", "switching"]
    data_left = clock_edges["Sequential", "switching"] + clock_edges["Combinational", "internal"] + \
        clock_edges["Combinational", "switching"]
    if data_left > 1e-3 * data:
        fail(f"{level}: {data_left:.4f} mW of data power is left with every data net held")
    flop_clock_pins = clock_edges["Sequential", "internal"]
    memories = sum((values[3] for name, (_, values) in read[level, "nets"]["instances"].items()
                    if name in memory_instances), 0.0)
    levels[level] = {
        "sequential": workload["Sequential", "total"],
        "sequential_data": workload["Sequential", "total"] - flop_clock_pins,
        "flop_clock_pins": flop_clock_pins,
        "combinational": workload["Combinational", "total"],
        "clock_tree": workload["Clock", "total"],
        "clock": workload["Clock", "total"] + flop_clock_pins,
        "memories": memories,
        "leakage": sum(workload[group, "leakage"] for group in groups[:-1]),
        "standard_cells": workload["Total", "total"] - workload["Macro", "total"],
        "total": workload["Total", "total"],
    }

tiles = [levels[f"u_tile{tile}"] for tile in range(8)]
eight_tiles = {key: sum(tile[key] for tile in tiles) for key in tiles[0]}
totals = {
    "eight_tiles": eight_tiles["total"],
    "tile_mean": eight_tiles["total"] / 8,
    "tile_lowest": min(tile["total"] for tile in tiles),
    "tile_highest": max(tile["total"] for tile in tiles),
    "top_cells": levels["top"]["standard_cells"],
    "memories": levels["top"]["memories"],
    "block_standard_cells": eight_tiles["total"] + levels["top"]["standard_cells"],
    "block": eight_tiles["total"] + levels["top"]["total"],
}
by_macro = {}
for name, (master, values) in sorted(read["top", "nets"]["instances"].items()):
    if name in memory_instances:
        entry = by_macro.setdefault(master, {"instances": 0, "power": 0.0})
        entry["instances"] += 1
        entry["power"] += values[3]

counts = {}
for pin in edges["pins"]:
    counts.setdefault(f"{pin['macro']} {pin['pin']}", []).append(pin["edges"])
pins = {name: {"pins": len(edges_of), "edges": sum(edges_of), "lowest": min(edges_of), "highest": max(edges_of)}
        for name, edges_of in counts.items()}
cycles = edges["cycles"]
macro_edges = {
    "cycles": cycles,
    "clk_port_edges": edges["clk_port_edges"],
    "pins": len(edges["pins"]),
    "pin_cycles": len(edges["pins"]) * cycles,
    "edges": sum(pin["edges"] for pin in edges["pins"]),
    "by_macro_pin": pins,
    "by_pin": {f"{pin['instance']}/{pin['pin']}": pin["edges"] for pin in edges["pins"]},
}



def mw(groups_read, group, kind="total"):
    return groups_read[group, kind]


# tables
print(f"window {from_ns} to {to_ns} ns of the workload run ({cycles} cycles), typical corner, power in mW")
print(f"{'level':<9}{'activity':<10}{'annotated':>14}{'sequential':>11}{'combinational':>14}{'clock':>8}"
      f"{'macro':>8}{'leakage':>9}{'total':>9}")
for (level, mode), entry in read.items():
    figures = entry["workload"]
    leakage = sum(mw(figures, group, "leakage") for group in groups[:-1])
    share = f"{entry['annotated']}/{entry['total']}"
    print(f"{level:<9}{mode:<10}{share:>14}{mw(figures, 'Sequential'):>11.3f}"
          f"{mw(figures, 'Combinational'):>14.3f}{mw(figures, 'Clock'):>8.3f}{mw(figures, 'Macro'):>8.3f}"
          f"{leakage:>9.3f}{mw(figures, 'Total'):>9.3f}")
for mode in ("registers", "nets"):
    tile_totals = [read[f"u_tile{tile}", mode]["workload"]["Total", "total"] for tile in range(8)]
    top = read["top", mode]["workload"]
    print(f"{mode}: tile mean {sum(tile_totals) / 8:.3f} ({min(tile_totals):.3f} to {max(tile_totals):.3f}), "
          f"eight tiles {sum(tile_totals):.3f}, top cells {mw(top, 'Total') - mw(top, 'Macro'):.3f}, "
          f"memories {mw(top, 'Macro'):.3f}, block {mw(top, 'Total') + sum(tile_totals):.3f}")
print()
print("gate-level activity; flop clock pins are part of sequential, and clock is clock tree plus flop clock pins")
columns = ("sequential", "flop_clock_pins", "combinational", "clock_tree", "clock", "memories", "leakage", "total")
print(f"{'level':<12}" + "".join(f"{column.replace('_', ' '):>16}" for column in columns))
for level, figures in list(levels.items()) + [("eight tiles", eight_tiles)]:
    print(f"{level:<12}" + "".join(f"{figures[column]:>16.3f}" for column in columns))
print(f"block standard cells {totals['block_standard_cells']:.3f} (eight tiles {totals['eight_tiles']:.3f}, "
      f"top cells {totals['top_cells']:.3f}), memories {totals['memories']:.3f}, block {totals['block']:.3f}")
print("memories: " + ", ".join(f"{master} x{entry['instances']} {entry['power']:.3f}" for master, entry in by_macro.items()))
print()
print(f"rising edges at the memories' clock pins over {cycles} cycles (clk port {edges['clk_port_edges']})")
print(f"{'macro pin':<28}{'pins':>6}{'edges':>10}{'per pin':>18}{'of cycles':>11}")
for name, entry in pins.items():
    spread = f"{entry['lowest']} to {entry['highest']}"
    print(f"{name:<28}{entry['pins']:>6}{entry['edges']:>10}{spread:>18}"
          f"{entry['edges'] / (entry['pins'] * cycles):>11.1%}")
print(f"{'all':<28}{macro_edges['pins']:>6}{macro_edges['edges']:>10}{'':>18}"
      f"{macro_edges['edges'] / macro_edges['pin_cycles']:>11.1%}")

summary = {
    "script": "scripts/power.sh",
    "build": build,
    "layouts": {"tile": tile_layout, "top": top_layout},
    "corner": "TT",
    "activity": "gate-level workload run of both final netlists, every driven net annotated",
    "window": {"test": "workload", "from_ns": float(from_ns), "to_ns": float(to_ns), "period_ns": float(period_ns),
               "cycles": cycles},
    "unit": "mW",
    "groups": {
        "sequential": "flops, their clock pins included",
        "sequential_data": "sequential less flop_clock_pins",
        "flop_clock_pins": "internal power of the flops with every data net held, at the run's clock edges",
        "combinational": "logic outside the clock network",
        "clock_tree": "buffers, inverters and clock gates of the clock network, with the nets they drive",
        "clock": "clock_tree plus flop_clock_pins",
        "memories": "memory macros, Liberty figures (estimate)",
        "standard_cells": "total less memories",
    },
    "levels": levels,
    "eight_tiles": eight_tiles,
    "totals": totals,
    "memories": by_macro,
    "macro_clock_edges": macro_edges,
}


def rounded(value):
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    return value


with open(f"{work}/power.json", "w") as handle:
    json.dump(rounded(summary), handle, indent=2)
    handle.write("\n")
print(f"summary in {work}/power.json")
print("POWER DONE")
EOF
python3 "$work/figures.py" "$work" "$from_ns" "$to_ns" "$period_ns" "$build" \
  "$(basename "$(dirname "$tile_results")")/$(basename "$tile_results")" \
  "$(basename "$(dirname "$top_results")")/$(basename "$top_results")" || fail "no figures from the report_power sessions"
