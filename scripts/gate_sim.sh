#!/usr/bin/env bash
# Top testbench and input margin bench run on the final netlists of dfe_top and dfe_tile, in Verilator
#
#   scripts/gate_sim.sh WORK_DIR TOP_NETLIST TILE_NETLIST [PLUSARGS...]
#
# PLUSARGS go to the top testbench and default to +test=enable_gaps; the margin bench runs
# +test=margin. GATE_SEEDS (default 1 2 3 ones) are the start states, GATE_JOBS (default 3)
# the compile jobs and GATE_TIMEOUT (default 7200 s) each run's limit.
set -euo pipefail

fail() {
  echo "gate_sim: $*" >&2
  echo "GATE FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 3 ] || fail "usage: gate_sim.sh WORK_DIR TOP_NETLIST TILE_NETLIST [PLUSARGS...]"
work=$1
top_netlist=$2
tile_netlist=$3
shift 3
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=enable_gaps)
seeds=${GATE_SEEDS:-1 2 3 ones}
jobs=${GATE_JOBS:-3}
limit=${GATE_TIMEOUT:-7200}

[ -s "$top_netlist" ] || fail "no netlist at $top_netlist"
[ -s "$tile_netlist" ] || fail "no netlist at $tile_netlist"
grep -q '^module dfe_top\b' "$top_netlist" || fail "$top_netlist holds no module dfe_top"
grep -q '^module dfe_tile\b' "$tile_netlist" || fail "$tile_netlist holds no module dfe_tile"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=$project/tb/dfe_tb.sv
margin_bench=$project/tests/extra/dfe_margin_tb.sv
memories=("$project"/tb/macros/fakeregfile_128x64.sv "$project"/tb/macros/fakeram_256x128.sv
  "$project"/tb/macros/fakeram7_64x28.sv)
for file in "$bench" "$margin_bench" "${memories[@]}" "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v; do
  [ -s "$file" ] || fail "missing $file"
done
[ -d "$project/tests/cases" ] || fail "no tests/cases"
[ -d "$project/tests/extra/margin" ] || fail "no tests/extra/margin"
command -v verilator >/dev/null || fail "verilator is not installed"
mkdir -p "$work"

# The kit's models exist for RVT only, and the flavours share their function. Both netlists
# are called 6_final.v, so the working copies are named by level.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$top_netlist" >"$work/dfe_top_rvt.v"
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$tile_netlist" >"$work/dfe_tile_rvt.v"

# Combinational cells come from the kit. Each of its files repeats the sequential UDPs, which
# only the sequential cells use, so the copies leave them out.
combinational=()
for group in AO INVBUF OA SIMPLE; do
  copy=$work/cells_$group.v
  sed '/^primitive/,/^endprimitive/d' "$models/asap7sc7p5t_${group}_RVT_TT_201020.v" >"$copy"
  combinational+=("$copy")
done

# Flops and clock gates get models of their own. Verilator runs the kit's sequential UDP tables
# wrongly (a flop did not follow its D in a small test), and the kit's cells read delayed_*
# nets that only their specify blocks drive. Latches are left out on purpose, so that a
# netlist with one fails the build rather than run with Verilator's latch ordering.
sequential=$work/cells_sequential.v
{
  echo '`timescale 1ns/1ps'
  for size in 1 2 3 4; do
    for edge in H L; do
      sense=$([ $edge = H ] && echo posedge || echo negedge)
      cat <<EOF
module SDF${edge}x${size}_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @($sense CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
  done
  for size in 1 2 3; do
    for edge in H L; do
      sense=$([ $edge = H ] && echo posedge || echo negedge)
      cat <<EOF
module DFF${edge}QNx${size}_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @($sense CLK) QN <= ~D;
endmodule
EOF
    done
  done
  for edge in H L; do
    sense=$([ $edge = H ] && echo posedge || echo negedge)
    cat <<EOF
module DFF${edge}Qx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @($sense CLK) Q <= D;
endmodule
EOF
  done
  cat <<'EOF'
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
EOF
  for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
    cat <<EOF
module ICGx${size}_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  done
} >"$sequential"

# Verilator would inline the tile eight times; one copy compiles in an eighth of the time.
cat >"$work/config.vlt" <<'EOF'
`verilator_config
no_inline -module "dfe_tile"
EOF

# One build for each bench, since each is its own top. Both compile the same netlists.
build() {
  local top=$1 file=$2 obj=$work/obj_$1
  echo "gate_sim: building $top"
  rm -rf "$obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$obj" --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    "$work/config.vlt" "$file" "${memories[@]}" "$work/dfe_top_rvt.v" "$work/dfe_tile_rvt.v" \
    "${combinational[@]}" "$sequential" >"$work/build_$top.log" 2>&1 || fail "verilator failed, see $work/build_$top.log"
  [ -x "$obj/V$top" ] || fail "verilator wrote no executable, see $work/build_$top.log"
}

# Each seed is a random start state ("ones" sets every flop and memory bit), which the bench's
# resets must clear. Runs go from the project's root, where the benches find their vectors.
failed=()
run_seeds() {
  local top=$1 summary=$2
  shift 2
  local seed log status start
  for seed in $seeds; do
    log=$work/run_${top}_seed$seed.log
    echo "gate_sim: $top $*, random start seed $seed"
    start=(+verilator+rand+reset+2 +verilator+seed+"$seed")
    [ "$seed" != ones ] || start=(+verilator+rand+reset+1)
    status=0
    (cd "$project" && timeout "$limit" "$work/obj_$top/V$top" "$@" +period_ns=1 "${start[@]}") \
      >"$log" 2>&1 || status=$?
    grep -E "$summary|^BENCH" "$log" | tail -n 12 || true
    if [ "$status" -eq 124 ]; then
      echo "gate_sim: $top seed $seed stopped after $limit s" >&2
      failed+=("$top/$seed")
    elif [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error' "$log" ||
      [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "gate_sim: $top seed $seed failed (status $status), see $log" >&2
      failed+=("$top/$seed")
    fi
  done
}

build dfe_tb "$bench"
run_seeds dfe_tb '^bench: (case|enable_gaps)' "${plusargs[@]}"
build dfe_margin_tb "$margin_bench"
run_seeds dfe_margin_tb '^bench: (margin|case .*FAILED)' +test=margin
[ ${#failed[@]} -eq 0 ] || fail "failed from start seeds ${failed[*]}"
echo "GATE PASS"
