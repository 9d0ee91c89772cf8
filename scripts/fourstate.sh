#!/bin/sh
# Four-state start-up run of dfe_top in Icarus. Usage: scripts/fourstate.sh [RTL files]
set -eu
cd "$(dirname "$0")/.."

out=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$out"

# RTL files given, else the design's list, else the sources in rtl/
if [ "$#" -gt 0 ]; then
  files="$*"
elif [ -f designs/dfe_top.json ]; then
  files=$(python3 -c '
import json
design = json.load(open("designs/dfe_top.json"))
print(" ".join(design.get("files") or []))
')
  includes=$(python3 -c '
import json
design = json.load(open("designs/dfe_top.json"))
print(" ".join("-I" + path for path in design.get("inc") or []))
')
else
  files="rtl/dfe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dfe_pkg.sv$')"
fi

# memory models, unless the list already holds them
for model in tb/macros/*.sv; do
  case " $files " in
    *" $model "*) ;;
    *) files="$files $model" ;;
  esac
done

iverilog -g2012 ${includes:-} -o "$out/dfe_fourstate.vvp" -s dfe_fourstate_tb $files tb/dfe_fourstate_tb.sv
vvp -n "$out/dfe_fourstate.vvp" > "$out/dfe_fourstate.log" 2>&1 || true
grep -E '^(fourstate|FOURSTATE)' "$out/dfe_fourstate.log" || true

if grep -q '^FOURSTATE PASS$' "$out/dfe_fourstate.log" && ! grep -q 'FOURSTATE FAIL' "$out/dfe_fourstate.log"; then
  exit 0
fi
echo "fourstate: failed, log in $out/dfe_fourstate.log"
exit 1
