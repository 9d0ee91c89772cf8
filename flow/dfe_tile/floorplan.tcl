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

# A 3:2 die whose core, inset by the margin on every side, holds the cells at 58%.
# The margin keeps the core's M5 straps clear of the signal pins on the die edge.
set utilization 0.58
set margin 1.08
set core_needed [expr {$cell_area / $utilization}]
set height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $core_needed))) / 3.0}]
set width [expr {1.5 * $height}]

# core on whole sites and an even number of rows, so the rails pair up
set site_width 0.054
set row_height 0.27
set rows [expr {2 * round(($height - 2.0 * $margin) / $row_height / 2.0)}]
set sites [expr {round(($width - 2.0 * $margin) / $site_width)}]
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
