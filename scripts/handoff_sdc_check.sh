#!/usr/bin/env bash
# Hand-off SDCs of one level read in a plain sta session, against the flow's SDCs
#
#   scripts/handoff_sdc_check.sh WORK_DIR dfe_tile DATABASE NETLIST SPEF HANDOFF_DIR
#   scripts/handoff_sdc_check.sh WORK_DIR dfe_top  DATABASE NETLIST SPEF HANDOFF_DIR TILE_VIEWS
set -euo pipefail

fail() {
  echo "handoff_sdc_check: $*" >&2
  echo "HANDOFF SDC FAIL"
  exit 1
}

[ $# -ge 6 ] || fail "usage: handoff_sdc_check.sh WORK_DIR LEVEL DATABASE NETLIST SPEF HANDOFF_DIR [TILE_VIEWS]"
project=$(cd "$(dirname "$0")/.." && pwd)
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
mkdir -p "$1"
work=$(cd "$1" && pwd)
level=$2
database=$(absolute "$3")
netlist=$(absolute "$4")
spef=$(absolute "$5")
handoff=$(cd "$6" && pwd)
case "$level" in
  dfe_tile) [ $# -eq 6 ] || fail "dfe_tile takes no tile views" ;;
  dfe_top) [ $# -eq 7 ] || fail "dfe_top needs the tile views it was built against"
    tile_views=$(cd "$7" && pwd) ;;
  *) fail "no level $level" ;;
esac
for input in "$database" "$netlist" "$spef" "$handoff/${level}_func.sdc" "$handoff/${level}_shift.sdc"; do
  [ -s "$input" ] || fail "no file at $input"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sta=$(command -v sta) || fail "sta is not installed"
command -v openroad >/dev/null || fail "openroad is not installed"
command -v signoff >/dev/null || fail "signoff is not installed, so the flow's SDCs cannot be read"

# The plain sessions see sta and the system's own tools, and no sign-off installation.
mkdir -p "$work/bin"
ln -sf "$sta" "$work/bin/sta"
plain_path=/usr/bin:/bin:$work/bin

# Liberty of every flavour at each corner, as the platform lists it
cd "$project"
orfs_variable() {
  make --no-print-directory --file="$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/dfe_tile/config.mk "print-$1" |
    sed -n "s/^$1: //p"
}
declare -A libraries
libraries[slow]=$(orfs_variable WC_NLDM_LIB_FILES)
libraries[fast]=$(orfs_variable BC_NLDM_LIB_FILES)
libraries[typical]=$(orfs_variable TC_NLDM_LIB_FILES)

# The top's tiles come from their views of each corner, and its memories have a typical
# view only, which serves every corner.
memories=""
if [ "$level" = dfe_top ]; then
  for memory in $(grep -oE '^ *fake(ram|regfile)[0-9a-z_]+ ' "$netlist" | sort -u); do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/$memory.lib
    [ -f "$library" ] || fail "no Liberty for $memory"
    memories+=" $library"
  done
fi
for corner in slow fast typical; do
  [ -n "${libraries[$corner]}" ] || fail "the platform lists no $corner Liberty"
  if [ "$level" = dfe_top ]; then
    [ -s "$tile_views/dfe_tile_$corner.lib" ] || fail "no file at $tile_views/dfe_tile_$corner.lib"
    libraries[$corner]+=" $tile_views/dfe_tile_$corner.lib"
  fi
  libraries[$corner]+=$memories
done

# The hand-off SDC is read by sta on the netlist in a clean environment, and the flow's
# SDC by OpenROAD on the final database with signoff on the path, as sign-off reads it.
# at_mean_arrival picks its pin there, which is where the hand-off SDC was written.
session() {
  local name=$1 mode=$2
  shift 2
  local corner_settings=() corner
  for corner in "$@"; do
    corner_settings+=("CHECK_LIBS_$corner=${libraries[$corner]}")
  done
  env -i PATH="$plain_path" CHECK_PLAIN=1 CHECK_LEVEL="$level" CHECK_CORNERS="$*" "${corner_settings[@]}" \
    CHECK_NETLIST="$netlist" CHECK_SPEF="$spef" CHECK_SDC="$handoff/${level}_$mode.sdc" \
    CHECK_PORTS="$work/handoff_$name.txt" \
    sta -no_init -exit scripts/handoff_sdc_check.tcl >"$work/handoff_$name.log" 2>&1 &
  env CHECK_PLAIN=0 CHECK_LEVEL="$level" CHECK_CORNERS="$*" "${corner_settings[@]}" \
    CHECK_DATABASE="$database" CHECK_SPEF="$spef" CHECK_SDC="constraints/${level}_$mode.sdc" \
    CHECK_PORTS="$work/flow_$name.txt" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl >"$work/flow_$name.log" 2>&1 &
  wait
  local side
  for side in handoff flow; do
    if ! grep -q '^HANDOFF SDC PASS$' "$work/${side}_$name.log"; then
      echo "$name: the $side session failed, see $work/${side}_$name.log"
      return 1
    fi
  done
}

# With the three corners of the hand-off loaded, every port delay and slack must be the
# same. One corner at a time, as sign-off reads it, the flow's SDC picks the pin nearest
# that corner's mean arrival, so the figures differ by the distance between the two pins.
failed=0
printf '%-6s %-18s %5s %9s %16s\n' mode corners ports differing "largest (ps)"
for mode in func shift; do
  for corners in "slow fast typical" slow fast typical; do
    name=${mode}_${corners// /_}
    if ! session "$name" "$mode" $corners; then
      failed=1
      continue
    fi
    ports=$(wc -l <"$work/flow_$name.txt")
    result=$(paste -d ' ' "$work/flow_$name.txt" "$work/handoff_$name.txt" | awk '
      {
        half = NF / 2
        if (NF % 2 || $1 != $(half + 1)) { print "unmatched"; exit }
        differs = 0
        for (i = 3; i <= half; i++) {
          if ($i == $(half + i)) continue
          differs = 1
          if ($i !~ /^-?[0-9.]+$/ || $(half + i) !~ /^-?[0-9.]+$/) { largest = "inf"; continue }
          gap = $i - $(half + i)
          if (gap < 0) gap = -gap
          if (largest != "inf" && gap > largest) largest = gap
        }
        count += differs
      }
      END { printf "%d %s\n", count, (largest == "" ? "0" : largest) }')
    if [ "$result" = unmatched ] || [ "$ports" -eq 0 ] ||
       [ "$(wc -l <"$work/handoff_$name.txt")" -ne "$ports" ]; then
      echo "$name: the two sessions list other ports"
      failed=1
      continue
    fi
    read -r differing largest <<<"$result"
    printf '%-6s %-18s %5d %9d %16s\n' "$mode" "$corners" "$ports" "$differing" "$largest"
    if [ "$corners" = "slow fast typical" ] && [ "$differing" -ne 0 ]; then
      diff "$work/flow_$name.txt" "$work/handoff_$name.txt" | head -6 || true
      failed=1
    fi
  done
done

[ "$failed" -eq 0 ] || fail "a hand-off SDC of $level does not read on its own or gives other port delays"
echo "HANDOFF SDC PASS"
