# dfe_tile outline, sized from the synthesized netlist

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# cell area with the scan flops in place
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

# The outline is the one that the first synthesis sized, a 3:2 die whose core, inset by
# the margin on every side, held its cells at 58% (specification, section RTL freeze).
# Release 2.0 keeps it, so its fewer cells fill less of the core. The margin keeps the
# core's M5 straps clear of the signal pins on the die edge.
set margin 1.08
set site_width 0.054
set row_height 0.27
set rows 216
set sites 1646
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "dfe_tile outline: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %d rows" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $rows]
puts [format "dfe_tile outline: cell area %.1f um2, %.1f%% of the core" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
