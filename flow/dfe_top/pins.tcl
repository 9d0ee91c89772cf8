# Top pins by edge: rows in on the west, rows out on the east, the rest south
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

set tile_master [[ord::get_db] findMaster dfe_tile]
set outline [top_outline [expr {[$tile_master getWidth] / double($dbu)}] \
               [expr {[$tile_master getHeight] / double($dbu)}]]
set tile_width [dict get $outline tile_width]
set tile_height [dict get $outline tile_height]
set step [dict get $outline step]
set margin [dict get $outline margin]

set assigned {}
proc ports_matching {patterns} {
  upvar assigned assigned
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    utl::error FLW 911 "no port matches $patterns"
  }
  lappend assigned {*}$names
  return [lsort -dictionary $names]
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# Rows run in bit order from the south end of the spine, so that the neighbours' buses can
# abut without crossing. Pins keep 1 um from the tile corners.
set spine [span [expr {$tile_height + 1.0}] [expr {$die_height - $tile_height - 1.0}]]
set_io_pin_constraint -group -order -region left:$spine -pin_names [ports_matching {in_valid in_row*}]
set_io_pin_constraint -group -order -region right:$spine -pin_names [ports_matching {out_valid out_row*}]

# South pins can only sit in the gaps between the south tiles, whose M1 to M6 are blocked.
# The clock enters at the centre, below the clock root.
set gap_low {}
set gap_high {}
lappend gap_low 1.0
lappend gap_high [expr {$margin - 1.0}]
for {set column 0} {$column < 3} {incr column} {
  lappend gap_low [expr {$margin + $column * $step + $tile_width + 1.0}]
  lappend gap_high [expr {$margin + ($column + 1) * $step - 1.0}]
}
lappend gap_low [expr {$die_width - $margin + 1.0}]
lappend gap_high [expr {$die_width - 1.0}]

set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_first [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set centre [expr {$m5_first + round(($die_width / 2.0 - $m5_first) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name [ports_matching {clk}] -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary
set_io_pin_constraint -region bottom:[span [lindex $gap_low 2] [lindex $gap_high 2]] \
  -pin_names [ports_matching {reg_clk rst_n reg_rst_n reg_req reg_write reg_ack reg_addr*}]
set_io_pin_constraint -region bottom:[span [lindex $gap_low 1] [lindex $gap_high 1]] \
  -pin_names [ports_matching {reg_wdata*}]
set_io_pin_constraint -region bottom:[span [lindex $gap_low 3] [lindex $gap_high 3]] \
  -pin_names [ports_matching {reg_rdata*}]
set_io_pin_constraint -region bottom:[span [lindex $gap_low 0] [lindex $gap_high 0]] \
  -pin_names [ports_matching {scan_enable scan_in*}]
set_io_pin_constraint -region bottom:[span [lindex $gap_low 4] [lindex $gap_high 4]] \
  -pin_names [ports_matching {scan_out*}]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    utl::error FLW 912 "port [$bterm getName] has no edge"
  }
}

# no pins on the north edge, nor under a south tile
set excluded [list -exclude top:*]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin + $column * $step}]
  lappend excluded -exclude bottom:[span [expr {$x - 1.0}] [expr {$x + $tile_width + 1.0}]]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
