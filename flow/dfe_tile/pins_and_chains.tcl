# dfe_tile pins on the south edge, then the scan chains

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $microns}]
set east [expr {double([$core xMax]) / $microns}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $microns}]
set gap 0.5

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc place_row {names layer from to} {
  set size [dict get {M3 {0.018 0.2} M5 {0.024 0.2}} $layer]
  set pitch [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The row bus takes M5 along the whole edge, in bit order from the west.
place_row [port_names row_data*] M5 $west $east

# The rest shares M3: inputs west of the clock, outputs east of it, scan next to
# the clock so that both chains end near the middle.
place_row [port_names tap_data* tap_beat* tap_load row_load row_start row_next rst enable scan_enable scan_in*] \
  M3 $west [expr {$middle - $gap}]
place_row [port_names clk] M3 [expr {$middle - $gap}] [expr {$middle + $gap}]
place_row [port_names scan_out* soft_valid soft_data* sample_valid sample_data*] \
  M3 [expr {$middle + $gap}] $east

set unplaced [lmap bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin ne "" && [$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
stitch_scan_chains [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}] 0 2
