# Broadcast trees of the row and tap buses, one repeater for each tile column

# Each bus bit goes from one register in the spine to the same pin of all eight tiles, a
# north and a south pin at one x in each of the four columns. The placer's own repair
# buffered these nets as it spread the cells, about ten buffers a bit. Here each bit gets a
# planned tree instead: the register's driver feeds the repeater of the nearest column, and
# each column repeater drives its north and south pins and the repeater of the next column
# outwards. That is four repeaters a bit and at most four in series.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set broadcast_pins {row_data tap_data tap_beat}

set halo [ord::microns_to_dbu 2.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc covering_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return {}
}

# A spot on a memory moves sideways to the nearer free side of it, at the same height, so
# that no repeater lands in the 3 um strips between the history memory and the tiles.
proc free_spot {x y boxes} {
  set box [covering_macro $x $y $boxes]
  if {[llength $box] == 0} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set step [ord::microns_to_dbu 1.0]
  set best {}
  foreach candidate [list [expr {$x0 - $step}] [expr {$x1 + $step}]] {
    if {[llength [covering_macro $candidate $y $boxes]] == 0 \
          && ([llength $best] == 0 || abs($candidate - $x) < abs([lindex $best 0] - $x))} {
      set best [list $candidate $y]
    }
  }
  return $best
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc bus_port {iterm} {
  if {[[[$iterm getInst] getMaster] getName] ne "dfe_tile" || [$iterm isOutputSignal]} {
    return ""
  }
  regsub {\[.*} [[$iterm getMTerm] getName] {} port
  return $port
}

# net that drives a tile pin, through the buffers in front of it
proc root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# buffers below a net, all the way to its loads
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
      continue
    }
    lappend found [$inst getName]
    lappend found {*}[buffers_below [[$inst findITerm Y] getNet]]
  }
  return $found
}

# bus roots and the buffers that the placer put below them
set roots [dict create]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "dfe_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    if {[bus_port $iterm] in $broadcast_pins && [$iterm getNet] ne "NULL"} {
      dict set roots [[root_net [$iterm getNet]] getName] 1
    }
  }
}
set removed {}
foreach name [dict keys $roots] {
  lappend removed {*}[buffers_below [$block findNet $name]]
}
# The chains were stitched in the database since the last estimate, and buffer removal
# stops on an estimate that no longer matches it (EST-0104).
estimate_parasitics -placement
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}

set die [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeaters 0
set bits 0
set index 0
foreach name [dict keys $roots] {
  set root [$block findNet $name]
  set columns [dict create]
  foreach iterm [$root getITerms] {
    if {[bus_port $iterm] ni $broadcast_pins} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [[[$iterm getInst] getBBox] xMin] [list $iterm $x $y]
  }
  if {[dict size $columns] < 2 || [$root getFirstOutput] eq "NULL"} {
    continue
  }
  incr bits

  # Repeaters are spread over 17 rows around the spine's middle, since the bits of one
  # column stand 0.16 um apart.
  set y [expr {$spine_middle + (($index * 7) % 17 - 8) * 4 * $row_height}]
  incr index
  set spots {}
  foreach column [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $column]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    lappend spots [list $column [free_spot $x $y $macro_boxes] $pins]
  }

  # the column nearest the driver first, then outwards both ways
  lassign [[$root getFirstOutput] getAvgXY] found driver_x driver_y
  set first 0
  set first_distance 1e12
  for {set i 0} {$i < [llength $spots]} {incr i} {
    lassign [lindex $spots $i 1] x
    if {abs($x - $driver_x) < $first_distance} {
      set first $i
      set first_distance [expr {abs($x - $driver_x)}]
    }
  }
  set order [list $first]
  for {set i [expr {$first + 1}]} {$i < [llength $spots]} {incr i} {
    lappend order $i
  }
  for {set i [expr {$first - 1}]} {$i >= 0} {incr i -1} {
    lappend order $i
  }

  set outputs [dict create]
  foreach i $order {
    lassign [lindex $spots $i] column spot pins
    set repeater_name broadcast_[$root getId]_$i
    set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
    $repeater setLocation [expr {int([lindex $spot 0])}] [expr {int([lindex $spot 1])}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${repeater_name}_net]
    [$repeater findITerm Y] connect $output
    if {$i == $first} {
      [$repeater findITerm A] connect $root
    } elseif {$i > $first} {
      [$repeater findITerm A] connect [dict get $outputs [expr {$i - 1}]]
    } else {
      [$repeater findITerm A] connect [dict get $outputs [expr {$i + 1}]]
    }
    dict set outputs $i $output
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr repeaters
  }
}
global_connect
utl::info FLW 951 "broadcast: [llength $removed] placement buffers taken off, $repeaters repeaters on $bits bus bits"
