#!/usr/bin/env bash
# Flat sessions of dfe_top with its tiles, one for each mode and corner
#
#   scripts/flat_timing.sh paths WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
#   scripts/flat_timing.sh clock WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
set -euo pipefail

check=${1:-}
verdict=$([ "$check" = clock ] && echo "CLOCK CHECK" || echo "FLAT TIMING")

fail() {
  echo "flat_timing: $*" >&2
  echo "$verdict FAIL"
  exit 1
}

[ $# -eq 6 ] && [ "$check" = paths -o "$check" = clock ] ||
  fail "usage: flat_timing.sh paths|clock WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF"
shift
project=$(cd "$(dirname "$0")/.." && pwd)
work=$1
for input in "$2" "$3" "$4" "$5"; do
  [ -s "$input" ] || fail "no file at $input"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta >/dev/null || fail "sta is not installed"
mkdir -p "$work"
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF
FLAT_TOP_NETLIST=$(absolute "$2")
FLAT_TOP_SPEF=$(absolute "$3")
FLAT_TILE_NETLIST=$(absolute "$4")
FLAT_TILE_SPEF=$(absolute "$5")

# Liberty of every flavour at each corner, as the platform lists it for the tile
cd "$project"
orfs_variable() {
  make --no-print-directory --file="$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/dfe_tile/config.mk "print-$1" |
    sed -n "s/^$1: //p"
}
slow_libraries=$(orfs_variable WC_NLDM_LIB_FILES)
fast_libraries=$(orfs_variable BC_NLDM_LIB_FILES)
[ -n "$slow_libraries" ] && [ -n "$fast_libraries" ] || fail "the platform lists no Liberty"

# The memories have a typical view only, which serves both corners.
memory_libraries=""
for memory in $(grep -oE '^ *fake(ram|regfile)[0-9a-z_]+ ' "$FLAT_TOP_NETLIST" | sort -u); do
  library=$FLOW_HOME/platforms/asap7/lib/NLDM/$memory.lib
  [ -f "$library" ] || fail "no Liberty for $memory"
  memory_libraries+=" $library"
done

# A copy of the constraints can stand in for constraints/ (FLAT_CONSTRAINTS).
constraints=${FLAT_CONSTRAINTS:-constraints}

# Paths are timed in every mode and corner. The clock tree is measured in func
# at SS, and in the other sessions only where the constraints limit clock slew.
sessions="func:SS func:FF shift:SS shift:FF"
script=scripts/flat_timing.tcl
if [ "$check" = clock ]; then
  script=scripts/clock_check.tcl
  limit='^[^#]*set_max_transition.*-clock_path'
  if grep -qE "$limit" "$constraints"/dfe_top_*.sdc; then
    echo "the constraints limit clock slew, so every mode and corner is measured"
  elif grep -qE "$limit" "$constraints"/*.sdc; then
    fail "only the tile constraints limit clock slew, and the flat sessions read the top's"
  else
    sessions="func:SS"
  fi
fi

# three sessions at a time
jobs=${FLAT_JOBS:-3}
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  libraries=$([ $corner = SS ] && echo "$slow_libraries" || echo "$fast_libraries")
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libraries$memory_libraries" \
    FLAT_SDC=$constraints/dfe_top_$mode.sdc FLAT_REPORT=$work/${check}_${mode}_$corner.rpt \
    sta -no_init -exit $script >"$work/${check}_${mode}_$corner.log" 2>&1 &
done
wait || true

failed=0
for session in $sessions; do
  grep -q "^$verdict PASS\$" "$work/${check}_${session/:/_}.log" || failed=1
done

if [ "$check" = clock ]; then
  for session in $sessions; do
    cat "$work/${check}_${session/:/_}.rpt" 2>/dev/null || echo "no report for $session, see $work/${check}_${session/:/_}.log"
  done
  [ "$failed" -eq 0 ] || fail "the clock tree misses a limit, or a session failed"
  echo "$verdict PASS"
  exit 0
fi

# worst of the eight tiles for each group and session
report=$work/flat_timing.rpt
{
  printf '%-6s %-6s %-6s %-14s %9s %12s\n' mode corner check group endpoints "slack (ps)"
  for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    rpt=$work/${check}_${mode}_$corner.rpt
    kind=$([ $corner = SS ] && echo setup || echo hold)
    if [ ! -s "$rpt" ]; then
      printf '%-6s %-6s %-6s no report, see %s\n' "$mode" "$corner" "$kind" "${rpt%.rpt}.log"
      continue
    fi
    awk -v mode="$mode" -v corner="$corner" -v kind="$kind" '
      /^(enable|row_bus|tap_bus|soft_return|sample_return|scan_in|scan_out) / {
        if (!($1 in endpoints)) {
          names[++count] = $1
          worst[$1] = ""
        }
        endpoints[$1] += $3
        if ($4 == "-") missing[$1] = 1
        else if (worst[$1] == "" || $4 + 0 < worst[$1] + 0) worst[$1] = $4
      }
      END {
        for (i = 1; i <= count; i++) {
          group = names[i]
          printf "%-6s %-6s %-6s %-14s %9d %12s\n", mode, corner, kind, group, endpoints[group],
            (group in missing) ? "no path" : worst[group]
        }
      }' "$rpt"
    grep '^no rising clock edge' "$rpt" | sed "s/^/$mode $corner: /" || true
  done
} >"$report"
cat "$report"
echo "each tile and the worst paths: $work/paths_{func,shift}_{SS,FF}.rpt, logs beside them"

[ "$failed" -eq 0 ] || fail "a group has a negative slack or no path, or a session failed"
echo "$verdict PASS"
