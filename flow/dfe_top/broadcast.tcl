# Broadcast repeaters of the row and tap buses, one for each tile column

# Each bus bit reaches the same pin of four or eight tiles. We give every bit a repeater in
# the spine at each tile column, which drives only that column's pins, so that the driver
# sees at most four repeater inputs along the spine, which repair buffers as a trunk. Before,
# placement buffers drove several tiles over long M6 runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set broadcast_pins {row_data row_load row_start row_next tap_data tap_beat tap_load enable}

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 2.0]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A repeater for a north and a south pin goes halfway across the spine, and one for a single
# pin goes 20 um into the spine from it, so that the trunks spread over the spine instead of
# running along the tile edge. Where a memory covers that spot, the bit gets no repeater in
# that column: the pins above and below the history macro can only be reached along the
# 3 um strips between it and the tiles, and two runs that placed repeaters beside the macro
# or in those strips overflowed there.
proc repeater_spot {x y} {
  if {[inside_macro $x $y]} {
    return {}
  }
  return [list $x $y]
}

set die [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set depth [ord::microns_to_dbu 20.0]
set repeaters 0
set skipped 0
set bus_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dfe_tile" || [$iterm isOutputSignal]} {
      continue
    }
    regsub {\[.*} [[$iterm getMTerm] getName] {} port
    if {$port ni $broadcast_pins} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {int($x / [ord::microns_to_dbu 10.0])}] [list $iterm $x $y]
  }
  if {[dict size $columns] < 2} {
    continue
  }
  incr bus_nets

  dict for {column pins} $columns {
    set x_sum 0
    set y_low 1e12
    set y_high -1e12
    foreach pin $pins {
      lassign $pin iterm x y
      incr x_sum $x
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    if {[llength $pins] > 1} {
      set y [expr {int(($y_low + $y_high) / 2)}]
    } elseif {$y_low > $spine_middle} {
      set y [expr {int($y_low) - $depth}]
    } else {
      set y [expr {int($y_low) + $depth}]
    }
    set spot [repeater_spot [expr {$x_sum / [llength $pins]}] $y]
    if {[llength $spot] == 0} {
      incr skipped
      continue
    }
    lassign $spot x y

    set name broadcast_[$net getId]_$column
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set column_net [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $column_net
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $column_net
    }
    incr repeaters
  }
}
global_connect
utl::info FLW 951 "$repeaters broadcast repeaters on $bus_nets bus nets, $skipped columns left without one"
