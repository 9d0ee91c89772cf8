# Die and tile pitch of dfe_top, derived from the tile outline

# Tile origins go on a 0.144 um grid, a common multiple of the M3 and M5 track pitches,
# so that the tile pins land on the top's tracks in both orientations. The channels take
# the full 12 um, which gives the tallest spine the 2:1 shape allows. The history macro
# blocks M1 to M4 over 84 um of the spine height, so every east-west wire at the die
# centre passes over it on M6 or through the gaps above and below it.
proc top_outline {tile_width tile_height} {
  set grid 0.144
  set channel_max 12.0
  set channel_min 4.0
  set spine_min 86.0

  set step [expr {floor(($tile_width + $channel_max) / $grid + 1e-6) * $grid}]
  set margin [expr {floor(($step - $tile_width) / $grid + 1e-6) * $grid}]

  # The die is a whole number of rows high, so that the core fills it and the outer tile
  # edges lie on the die boundary.
  set row 0.27
  set width [expr {2.0 * $margin + 3.0 * $step + $tile_width}]
  set height [expr {floor($width / 2.0 / $row + 1e-6) * $row}]
  set width [expr {2.0 * $height}]
  set margin [expr {floor(($width - 3.0 * $step - $tile_width) / 2.0 / $grid + 1e-6) * $grid}]
  set spine [expr {$height - 2.0 * $tile_height}]

  if {$step - $tile_width < $channel_min} {
    error "tile outline $tile_width x $tile_height leaves channels of [format %.3f [expr {$step - $tile_width}]] um"
  }
  if {$spine < $spine_min} {
    error "tile outline $tile_width x $tile_height leaves a spine of [format %.3f $spine] um at 2:1"
  }
  return [dict create width $width height $height step $step margin $margin \
            channel [expr {$step - $tile_width}] spine $spine \
            tile_width $tile_width tile_height $tile_height]
}

# tclsh outline.tcl TILE.lef prints the die area for DIE_AREA and CORE_AREA
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  close $lef
  if {![regexp {MACRO\s+dfe_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> tile_width tile_height]} {
    puts stderr "no dfe_tile SIZE in [lindex $argv 0]"
    exit 1
  }
  if {[catch {top_outline $tile_width $tile_height} outline]} {
    puts stderr $outline
    exit 1
  }
  puts [format "0 0 %.3f %.3f" [dict get $outline width] [dict get $outline height]]
}
