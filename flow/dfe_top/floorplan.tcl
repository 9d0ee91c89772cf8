# Tiles and memories of dfe_top
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc instances_of {master_name pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -nocase $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    utl::error FLW 901 "expected $count instances of $master_name matching '$pattern', found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# tiles
set tiles [instances_of dfe_tile {.} 8]
set tile_master [[[ord::get_db_block] findInst [lindex $tiles 0]] getMaster]
set outline [top_outline [expr {[$tile_master getWidth] / double($dbu)}] \
               [expr {[$tile_master getHeight] / double($dbu)}]]
set tile_height [dict get $outline tile_height]
set step [dict get $outline step]
set margin [dict get $outline margin]
if {abs([dict get $outline width] - $die_width) > 0.002 || abs([dict get $outline height] - $die_height) > 0.002} {
  utl::error FLW 902 "die $die_width x $die_height does not match the tile outline; rerun the floorplan from synthesis"
}

# Tiles 0 to 3 form the north row, 4 to 7 the south row, west to east. Tile pins are on the
# tile's south edge, so the south row is mirrored to face the spine.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$margin + $column * $step}]
  if {$index < 4} {
    place_macro -macro_name [lindex $tiles $index] -location [list $x [expr {$die_height - $tile_height}]] -orientation R0
  } else {
    place_macro -macro_name [lindex $tiles $index] -location [list $x 0] -orientation MX
  }
}

# spine
set spine_middle [expr {$die_height / 2.0}]
set centre [expr {$die_width / 2.0}]

# Memory origins go on the 0.048 um M4 pitch so that their M4 pins sit on tracks. Every memory
# stays upright (R0 or MY), and its pins, all on the left edge, face the logic that uses them.
set regfile_width 8.36
set regfile_height 33.6
set column_pitch [expr {$regfile_width + 10.0}]
set logic_margin 20.0
set stack_gap 2.0
set lower_y [expr {floor(($spine_middle - $stack_gap / 2.0 - $regfile_height) / 0.048) * 0.048}]
set upper_y [expr {ceil(($spine_middle + $stack_gap / 2.0) / 0.048) * 0.048}]
set single_y [on_grid [expr {$spine_middle - $regfile_height / 2.0}] 0.048]

# input buffer, west end, pins facing west
set input_rams [instances_of fakeregfile_128x64 {input} 6]
set input_slots {{0 lower} {1 lower} {2 lower} {2 upper} {1 upper} {0 upper}}
foreach name $input_rams slot $input_slots {
  lassign $slot column row
  set x [on_grid [expr {$logic_margin + $column * $column_pitch}] 0.048]
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# output reorder, east end, pins facing east
set reorder_rams [instances_of fakeregfile_128x64 {reorder} 5]
set reorder_slots {{0 lower} {1 lower} {2 single} {1 upper} {0 upper}}
foreach name $reorder_rams slot $reorder_slots {
  lassign $slot column row
  set x [on_grid [expr {$die_width - $logic_margin - $regfile_width - $column * $column_pitch}] 0.048]
  set y [expr {$row eq "lower" ? $lower_y : ($row eq "upper" ? $upper_y : $single_y)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Adaptation memories face each other across the die centre, where the adaptation logic and
# the clock root sit. The history macro fills the spine height, so the gap is the only way
# from the south channels into the spine at the centre.
set adapt_gap 20.0
set history [instances_of fakeram_256x128 {.} 1]
set history_x [on_grid [expr {$centre + $adapt_gap / 2.0}] 0.048]
set history_y [on_grid [expr {$spine_middle - 42.0}] 0.048]
place_macro -macro_name $history -location [list $history_x $history_y] -orientation R0

set accumulators [instances_of fakeram7_64x28 {.} 1]
set accumulators_x [on_grid [expr {$centre - $adapt_gap / 2.0 - 14.63}] 0.048]
set accumulators_y [on_grid [expr {$spine_middle - 3.0}] 0.048]
place_macro -macro_name $accumulators -location [list $accumulators_x $accumulators_y] -orientation MY

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The core fills the die, so the first and last rows put half a supply rail outside it,
# and the grid drops the rail's vias there. Those rows lie in the channels only and are
# removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
