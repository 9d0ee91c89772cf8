# Supply feed points of dfe_top at the chip's bumps, as [power] sources for sign-off

read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating along every row
# and column, so that each rail's own bumps are at most 100 um apart. A bump covers a
# 16 um pad, and every M9 strap of its net under the pad feeds the grid.
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

proc straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set fed 0
    foreach box [straps $net] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($centre - $x) > $pad_size / 2.0} {
        continue
      }
      for {set offset [expr {-$pad_size / 2.0 + $point_step / 2.0}]} {$offset < $pad_size / 2.0} \
          {set offset [expr {$offset + $point_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu >= [$box yMin] && $point_y * $dbu <= [$box yMax]} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      utl::error FLW 921 [format "no %s strap on M9 under the bump at (%.1f, %.1f)" $net $x $y]
    }
    dict incr bumps $net
  }
}

set toml "\[power\]\n"
foreach net {VDD VSS} {
  append toml "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]\n"
}
puts -nonewline $toml
if {[info exists ::env(FEED_OUT)]} {
  set file [open $::env(FEED_OUT) w]
  puts -nonewline $file $toml
  close $file
}
utl::info FLW 922 [format "%d VDD and %d VSS bumps at a %.0f um pitch, %d and %d feed points" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
