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
for bench in rtl gates; do
  "$work/$bench/bench" +test=workload +period_ns=1 > "$work/${bench}_workload.log" 2>&1 || true
  tail -n 5 "$work/${bench}_workload.log" | grep -q "^BENCH PASS" ||
    fail "the workload run does not pass on the $bench bench, see $work/${bench}_workload.log"
done
from_ns=$(awk '/^FIGURE window_start_ns/ {print $3}' "$work/rtl_workload.log")
to_ns=$(awk '/^FIGURE window_end_ns/ {print $3}' "$work/rtl_workload.log")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the workload run printed no throughput window"
grep -q "^FIGURE window_start_ns $from_ns\$" "$work/gates_workload.log" ||
  fail "the gate-level workload run has another throughput window"

for bench in rtl gates; do
  "$work/$bench/bench" +test=workload +period_ns=1 +power_from_ns="$from_ns" +power_to_ns="$to_ns" \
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
foreach port [get_ports -filter "direction == input"] {
  set name [plain_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]] || ![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  sta::set_power_input_port_activity $port $density $duty
  incr ports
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
report_power -format json -digits 6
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
python3 - "$work" "$from_ns" "$to_ns" <<'EOF' || fail "no figures from the report_power sessions"
import json
import re
import sys

work, from_ns, to_ns = sys.argv[1:4]
levels = [f"tile{tile}" for tile in range(8)] + ["top"]
figures = {}
for mode in ("registers", "nets"):
    for level in levels:
        text = open(f"{work}/{level}_{mode}.log").read()
        activity = re.search(rf"^ACTIVITY {mode} (\d+) of (\d+), input ports (\d+)$", text, re.M)
        report = re.search(r"^\{\s*\"Sequential\".*?^\}", text, re.M | re.S)
        if not activity or not report:
            sys.exit(f"power: {level}_{mode}.log holds no activity line or power report")
        # Flops of two-dimensional arrays and recoded state machines have no RTL name to match.
        annotated, total = int(activity.group(1)), int(activity.group(2))
        if annotated < (0.90 if mode == "registers" else 0.95) * total:
            sys.exit(f"power: {level}, {mode}: only {annotated} of {total} took the workload's activity")
        figures[level, mode] = json.loads(report.group(0)), annotated, total

def mw(groups, group, kind="total"):
    return 1e3 * float(groups[group][kind])

print(f"window {from_ns} to {to_ns} ns of the workload run, typical corner, power in mW")
print(f"{'level':<7}{'activity':<10}{'annotated':>14}{'sequential':>11}{'combinational':>14}{'clock':>8}"
      f"{'macro':>8}{'leakage':>9}{'total':>9}")
for (level, mode), (groups, annotated, total) in figures.items():
    leakage = sum(mw(groups, group, "leakage") for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"))
    print(f"{level:<7}{mode:<10}{f'{annotated}/{total}':>14}{mw(groups, 'Sequential'):>11.3f}"
          f"{mw(groups, 'Combinational'):>14.3f}{mw(groups, 'Clock'):>8.3f}{mw(groups, 'Macro'):>8.3f}"
          f"{leakage:>9.3f}{mw(groups, 'Total'):>9.3f}")
for mode in ("registers", "nets"):
    tiles = [mw(figures[f"tile{tile}", mode][0], "Total") for tile in range(8)]
    top = mw(figures["top", mode][0], "Total")
    memories = mw(figures["top", mode][0], "Macro")
    print(f"{mode}: tile mean {sum(tiles) / 8:.3f} ({min(tiles):.3f} to {max(tiles):.3f}), eight tiles {sum(tiles):.3f}, "
          f"top cells {top - memories:.3f}, memories {memories:.3f}, block {top + sum(tiles):.3f}")
print("POWER DONE")
EOF
