#!/usr/bin/env bash
# Flat sessions of dfe_top with its tiles, and of the tile alone, one for each mode and corner
#
#   scripts/flat_timing.sh paths      WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
#   scripts/flat_timing.sh clock      WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
#   scripts/flat_timing.sh clock-tile WORK_DIR TILE_NETLIST TILE_SPEF
set -euo pipefail

check=${1:-}
verdict=$([ "$check" = paths ] && echo "FLAT TIMING" || echo "CLOCK CHECK")

fail() {
  echo "flat_timing: $*" >&2
  echo "$verdict FAIL"
  exit 1
}

usage="usage: flat_timing.sh paths|clock WORK_DIR TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF, or clock-tile WORK_DIR TILE_NETLIST TILE_SPEF"
case "$check" in
  paths | clock) [ $# -eq 6 ] || fail "$usage" ;;
  clock-tile) [ $# -eq 4 ] || fail "$usage" ;;
  *) fail "$usage" ;;
esac
shift
project=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
for input in "$@"; do
  [ -s "$input" ] || fail "no file at $input"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta >/dev/null || fail "sta is not installed"
mkdir -p "$work"
work=$(cd "$work" && pwd)
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
export FLAT_LEVEL FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF
if [ "$check" = clock-tile ]; then
  FLAT_LEVEL=dfe_tile
  FLAT_TOP_NETLIST=
  FLAT_TOP_SPEF=
  FLAT_TILE_NETLIST=$(absolute "$1")
  FLAT_TILE_SPEF=$(absolute "$2")
else
  FLAT_LEVEL=dfe_top
  FLAT_TOP_NETLIST=$(absolute "$1")
  FLAT_TOP_SPEF=$(absolute "$2")
  FLAT_TILE_NETLIST=$(absolute "$3")
  FLAT_TILE_SPEF=$(absolute "$4")
fi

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
if [ -n "$FLAT_TOP_NETLIST" ]; then
  for memory in $(grep -oE '^ *fake(ram|regfile)[0-9a-z_]+ ' "$FLAT_TOP_NETLIST" | sort -u); do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/$memory.lib
    [ -f "$library" ] || fail "no Liberty for $memory"
    memory_libraries+=" $library"
  done
fi

# A copy of the constraints can stand in for constraints/ (FLAT_CONSTRAINTS).
constraints=${FLAT_CONSTRAINTS:-constraints}

sessions="func:SS func:FF shift:SS shift:FF"
script=$([ "$check" = paths ] && echo scripts/flat_timing.tcl || echo scripts/clock_check.tcl)

# the tile's minimum input budgets of each mode, for the hold sessions
if [ "$check" = paths ]; then
  for mode in func shift; do
    FLAT_STEP=budgets FLAT_LIBS="$fast_libraries" FLAT_SDC=$constraints/dfe_tile_$mode.sdc \
      FLAT_BUDGETS=$work/budgets_$mode.txt sta -no_init -exit scripts/flat_timing.tcl \
      >"$work/budgets_$mode.log" 2>&1 || fail "no budgets from the tile's $mode constraints, see $work/budgets_$mode.log"
    [ -s "$work/budgets_$mode.txt" ] || fail "no budgets from the tile's $mode constraints, see $work/budgets_$mode.log"
  done
fi

# three sessions at a time, four at most
jobs=${FLAT_JOBS:-3}
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "FLAT_JOBS must lie between 1 and 4"
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  libraries=$([ $corner = SS ] && echo "$slow_libraries" || echo "$fast_libraries")
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libraries$memory_libraries" \
    FLAT_SDC=$constraints/${FLAT_LEVEL}_$mode.sdc FLAT_REPORT=$work/${check}_${mode}_$corner.rpt \
    FLAT_BUDGETS=$work/budgets_$mode.txt \
    sta -no_init -exit $script >"$work/${check}_${mode}_$corner.log" 2>&1 &
done
wait || true

failed=0
for session in $sessions; do
  grep -q "^$verdict PASS\$" "$work/${check}_${session/:/_}.log" || failed=1
done

# clock trees: every session's report in one
if [ "$check" != paths ]; then
  report=$work/${check/-/_}.rpt
  for session in $sessions; do
    rpt=$work/${check}_${session/:/_}.rpt
    [ -s "$rpt" ] && cat "$rpt" || echo "no report for $session, see ${rpt%.rpt}.log"
    grep -h "^clock_check: " "${rpt%.rpt}.log" || true
    echo
  done >"$report"
  cat "$report"
  [ "$failed" -eq 0 ] || fail "the clock tree misses a limit, or a session failed"
  echo "$verdict PASS"
  exit 0
fi

# worst of the eight tiles for each group and session, then the broadcast paths in full
report=$work/flat_timing.rpt
{
  printf '%-6s %-6s %-6s %-14s %5s %8s %9s %11s  %s\n' mode corner check group pins untimed endpoints \
    "slack (ps)" "worst endpoint"
  for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    rpt=$work/${check}_${mode}_$corner.rpt
    kind=$([ $corner = SS ] && echo setup || echo hold)
    grep -h "^flat_timing: " "${rpt%.rpt}.log" | sed "s/^flat_timing: /$mode $corner: /" || true
    if [ ! -s "$rpt" ]; then
      printf '%-6s %-6s %-6s no report, see %s\n' "$mode" "$corner" "$kind" "${rpt%.rpt}.log"
      continue
    fi
    awk -v mode="$mode" -v corner="$corner" -v kind="$kind" '
      /^Worst path of/ { exit }
      /^(enable|reset|row_bus|row_strobes|tap_bus|soft_return|sample_return|scan_in|scan_out) / {
        group = $1
        if (!(group in endpoints)) {
          names[++count] = group
          worst[group] = ""
        }
        pins[group] += $3
        untimed[group] += $4
        endpoints[group] += $5
        if ($6 == "-") missing[group] = 1
        else if (worst[group] == "" || $6 + 0 < worst[group] + 0) {
          worst[group] = $6
          split($0, sides, " -> ")
          end[group] = sides[2]
        }
      }
      END {
        for (i = 1; i <= count; i++) {
          group = names[i]
          printf "%-6s %-6s %-6s %-14s %5d %8d %9d %11s  %s\n", mode, corner, kind, group, pins[group],
            untimed[group], endpoints[group], (group in missing) ? "no path" : worst[group], end[group]
        }
      }' "$rpt"
    grep '^note: ' "$rpt" | sed "s/^note: /$mode $corner: /" || true
  done

  # earliest tile inputs at FF against their minimum budgets
  echo
  printf '%-6s %-6s %-12s %5s %6s %13s %12s  %s\n' mode corner group pins early "earliest (ps)" \
    "budget (ps)" "earliest pin"
  for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    rpt=$work/${check}_${mode}_$corner.rpt
    [ "$corner" = FF ] || continue
    if ! grep -q '^arrival ' "$rpt" 2>/dev/null; then
      printf '%-6s %-6s no arrivals, see %s\n' "$mode" "$corner" "${rpt%.rpt}.log"
      continue
    fi
    awk -v mode="$mode" -v corner="$corner" '/^arrival / {
      printf "%-6s %-6s %-12s %5d %6d %13s %12s  %s\n", mode, corner, $2, $3, $4, $5, $6, $7 }' "$rpt"
  done
  for session in $sessions; do
    rpt=$work/${check}_${session/:/_}.rpt
    if [ -s "$rpt" ]; then
      sed -n '/^Worst path of/,$p' "$rpt" | sed 's/^./    &/; s/^    Worst path/\nWorst path/'
    fi
  done
} >"$report"
sed -n '/^Worst path of/q; p' "$report"
echo "the worst enable, row bus and tap bus paths in full: $report"

[ "$failed" -eq 0 ] || fail "a group has a negative slack, an untimed pin or no path, a tile input arrives ahead of its budget, or a session failed"
echo "$verdict PASS"
