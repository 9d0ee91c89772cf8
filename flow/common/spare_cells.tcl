# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cluster holds these RVT cells and a tie cell that holds all their inputs low,
# the flops' clock included, so the flops are on no chain and no clock tree. Outputs
# stay open. The gates are made dont_touch so that buffer removal leaves them, but the
# flops are not, because the tree builder stops on a dont_touch flop.
set ::spare_masters {
  SDFHx1 SDFHx1 SDFHx1 SDFHx1
  NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XOR2x1
  INVx1 INVx1 INVx3 BUFx2 BUFx4
}
set ::spare_line_width [expr {round(3.0 * $dbu)}]

# row spans and fixed cells, by row
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
set ::spare_site [[$first_row getSite] getWidth]
set ::spare_row_height [[$first_row getSite] getHeight]
set ::spare_origin [lindex [$first_row getOrigin] 0]
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

proc spare_fits {x y width lines} {
  for {set line 0} {$line < $lines} {incr line} {
    set row_y [expr {$y + $line * $::spare_row_height}]
    if {![dict exists $::spare_rows $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $::spare_rows $row_y] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::spare_taken $row_y]} {
      foreach span [dict get $::spare_taken $row_y] {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc spare_orient {y} {
  return [lindex [dict get $::spare_rows $y] 0 2]
}

# One cluster as near (x, y) in um as the rows and fixed cells allow
proc spare_cluster {label x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells in lines of at most 3 um, one line a row
  set placed {}
  set offset 0
  set line 0
  set width 0
  foreach name [concat TIELOx1 $::spare_masters] {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$offset > 0 && $offset + [$master getWidth] > $::spare_line_width} {
      incr line
      set offset 0
    }
    lappend placed [list $master $offset $line]
    incr offset [$master getWidth]
    set width [expr {max($width, $offset)}]
  }
  set lines [expr {$line + 1}]

  # nearest free spot, searched over 40 um each way
  set x0 [expr {round($x * $dbu) - $width / 2}]
  set y0 [expr {round($y * $dbu) - $lines * $::spare_row_height / 2}]
  set candidates {}
  set step [expr {20 * $::spare_site}]
  for {set dy -150} {$dy <= 150} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx} {
      set cx [expr {$::spare_origin + round(($x0 + $dx * $step - $::spare_origin) / double($::spare_site)) * $::spare_site}]
      set cy [expr {round(double($y0) / $::spare_row_height + $dy) * $::spare_row_height}]
      lappend candidates [list [expr {hypot($cx - $x0, $cy - $y0)}] $cx $cy]
    }
  }
  set spot {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    if {[spare_fits $cx $cy $width $lines]} {
      set spot [list $cx $cy]
      break
    }
  }
  if {$spot eq ""} {
    utl::error FLW 981 "spare cluster $label: no free rows near ($x, $y)"
  }
  lassign $spot cx cy

  # cells, tie first, every input on the tie
  set low [odb::dbNet_create $block spare_${label}_low]
  set index 0
  foreach cell $placed {
    lassign $cell master offset line
    set name [expr {$index == 0 ? "spare_${label}_tie" : "spare_${label}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    set row_y [expr {$cy + $line * $::spare_row_height}]
    $inst setOrient [spare_orient $row_y]
    $inst setLocation [expr {$cx + $offset}] $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::spare_taken $row_y [list [expr {$cx + $offset}] [expr {$cx + $offset + [$master getWidth]}]]
    if {$index == 0} {
      [$inst findITerm L] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {![string match SDF* [$master getName]]} {
        lappend ::spare_gates $inst
      }
    }
    incr index
  }
  utl::info FLW 982 [format "spare cluster %s: %d cells at (%.2f, %.2f)" $label $index \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  return $index
}

proc flop_middle {pattern} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 983 "spare cells: no flop matches $pattern"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]]
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set spare_count 0
set ::spare_gates {}

switch [$block getName] {
  dfe_tile {
    # five across and two high, so no cell is more than about 9 um across or 15 um up
    # or down from a cluster
    for {set column 0} {$column < 5} {incr column} {
      set x [expr {$core_x + ($column + 0.5) * $core_width / 5.0}]
      foreach {side share} {south 0.25 north 0.75} {
        incr spare_count [spare_cluster $side$column $x [expr {$core_y + $share * $core_height}]]
      }
    }
  }
  dfe_top {
    set spine_middle [expr {$core_y + $core_height / 2.0}]

    # port registers at both ends of the spine
    incr spare_count [spare_cluster input_edge [expr {$core_x + 3.0}] $spine_middle]
    incr spare_count [spare_cluster output_edge [expr {$core_x + $core_width - 3.0}] $spine_middle]

    # the pin side of each memory column, numbered from the die edge: west for the input
    # buffer, east for the reorder
    set columns [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
      set box [$inst getBBox]
      set unit [expr {[string match u_input_buffer.* [$inst getName]] ? "input" : "reorder"}]
      dict lappend columns [list $unit [$box xMin] [$box xMax]] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach unit {input reorder} order {-increasing -decreasing} {
      set keys [lsort -integer -index 1 $order [lsearch -all -inline -index 0 [dict keys $columns] $unit]]
      set column 0
      foreach key $keys {
        lassign $key unit west east
        set middles [dict get $columns $key]
        set y [expr {[tcl::mathop::+ {*}$middles] / [llength $middles] / $dbu}]
        set x [expr {$unit eq "input" ? double($west) / $dbu - 4.0 : double($east) / $dbu + 4.0}]
        incr spare_count [spare_cluster ${unit}_column$column $x $y]
        incr column
      }
    }

    # the middle of each unit's flops
    foreach {label pattern} {
      feeder {^u_feeder\.}
      adaptation {^u_adapt\.}
      sample_capture {^u_adapt\.u_capture\.}
      register_file {^u_ctrl\.(?!u_port\.)}
      register_port {^u_ctrl\.u_port\.}
    } {
      incr spare_count [spare_cluster $label {*}[flop_middle $pattern]]
    }

    # the spine at the middle of the two inner tile columns
    set tile_columns [lsort -unique -integer -index 0 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "dfe_tile"} continue
      list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    foreach label {spine_west spine_east} tile [lrange $tile_columns 1 2] {
      lassign $tile west east
      incr spare_count [spare_cluster $label [expr {($west + $east) / 2.0 / $dbu}] $spine_middle]
    }
  }
}

# Supplies go on before dont_touch, which global_connect skips.
global_connect
foreach inst $::spare_gates {
  $inst setDoNotTouch 1
}
utl::info FLW 984 "spare cells: $spare_count in all"
