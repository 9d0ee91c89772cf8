#!/usr/bin/env bash
# Cells by RTL unit at both levels, and by origin in the final layouts
set -euo pipefail

work=$(realpath -m "${1:-build/cells}")
source_dir=$(realpath "${2:-.}")
project=$(realpath "$(dirname "$0")/..")
tile_base=$project/build/dfe_tile/results/asap7/dfe_tile/base
top_base=$project/build/dfe_top/results/asap7/dfe_top/base
top_final=${TOP_FINAL:-$project/build/dfe_top/results/asap7/dfe_top/eco}
tile_views=${TILE_VIEWS:-$project/build/dfe_top/tile_views}
mkdir -p "$work"

# hierarchical synthesis with the flow's own settings, every module kept
rm -f "$work"/results/asap7/dfe_*/hier/1_synth.odb
export SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
make --no-print-directory -C "$source_dir" tile-synth TILE_WORK="$work" TILE_VARIANT=hier NUM_CORES=1 \
  > "$work/tile_synth.log" 2>&1
make --no-print-directory -C "$source_dir" top-synth TOP_WORK="$work" TOP_VARIANT=hier TOP_CORES=1 \
  TOP_TILE_VIEWS="$tile_views" > "$work/top_synth.log" 2>&1

# unit tables, with the flat synthesis of the flow for comparison
python3 "$project/scripts/unit_cells.py" synth "$work/results/asap7/dfe_tile/hier/1_2_yosys.v" \
  --flat "$tile_base/1_2_yosys.v" | tee "$work/tile_units.rst"
python3 "$project/scripts/unit_cells.py" synth "$work/results/asap7/dfe_top/hier/1_2_yosys.v" \
  --flat "$top_base/1_2_yosys.v" | tee "$work/top_units.rst"

# origin of the cells in the final layouts
python3 "$project/scripts/unit_cells.py" final "$tile_base/6_final.odb" | tee "$work/tile_final.rst"
python3 "$project/scripts/unit_cells.py" final "$top_final/6_final.odb" | tee "$work/top_final.rst"
