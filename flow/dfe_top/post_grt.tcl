# Repair on the global routes, then buffers back onto their nets' paths

# This stands in for the flow's own repair after global route (SKIP_INCREMENTAL_REPAIR), in
# the same order, with the kit's hold buffers free for the hold repair alone, as after the
# tree (flow/common/post_cts.tcl).
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold

# buffers off their nets' paths
# The repair puts its buffers along the global routes, and some routes cross the tiles on
# M7. A buffer that lands on a tile is legalized into the nearest free rows, up to 80 um
# away in a channel or at the die's edge, and its wire then runs there and back. A buffer
# whose way from its source to the middle of its loads is more than 1.5 times the direct
# distance and 20 um longer moves back into the box between the two, to the nearest spot
# there that no tile or memory covers, and the nets of the moved buffers are routed again.
set block [ord::get_db_block]

set ::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocking {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# source, buffer and load middle of a buffer, or nothing where one is missing
proc buffer_way {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK"} {
    return {}
  }
  set source [$input getFirstOutput]
  if {$source ne "NULL"} {
    lassign [$source getAvgXY] found source_x source_y
  } elseif {[llength [$input getBTerms]] > 0} {
    set box [[lindex [$input getBTerms] 0] getBBox]
    set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$output getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  return [list $source_x $source_y $x $y \
    [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc off_path_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set way [buffer_way $inst]
    if {[llength $way] == 0} {
      continue
    }
    lassign $way source_x source_y x y load_x load_y
    set direct [expr {abs($load_x - $source_x) + abs($load_y - $source_y)}]
    set length [expr {abs($x - $source_x) + abs($y - $source_y) + abs($load_x - $x) + abs($load_y - $y)}]
    if {$length > 1.5 * $direct && $length - $direct > [ord::microns_to_dbu 20.0]} {
      lappend found $inst
    }
  }
  return $found
}

global_route -start_incremental
detailed_placement
set moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set buffers [off_path_buffers]
  utl::info FLW 958 "off-path buffers, pass $pass: [llength $buffers]"
  if {[llength $buffers] == 0} {
    break
  }
  foreach inst $buffers {
    lassign [buffer_way $inst] source_x source_y x y load_x load_y
    set low_x [expr {min($source_x, $load_x)}]
    set high_x [expr {max($source_x, $load_x)}]
    set low_y [expr {min($source_y, $load_y)}]
    set high_y [expr {max($source_y, $load_y)}]
    set spot_x [clamp $x $low_x $high_x]
    set spot_y [clamp $y $low_y $high_y]

    # on a tile or memory: the nearest point beside it that the box still holds
    set box [blocking $spot_x $spot_y]
    if {[llength $box] > 0} {
      lassign $box x0 y0 x1 y1
      set margin [ord::microns_to_dbu 1.0]
      set best {}
      foreach candidate [list \
          [list [expr {$x0 - $margin}] $spot_y] [list [expr {$x1 + $margin}] $spot_y] \
          [list $spot_x [expr {$y0 - $margin}]] [list $spot_x [expr {$y1 + $margin}]]] {
        lassign $candidate candidate_x candidate_y
        set candidate_x [clamp $candidate_x $low_x $high_x]
        set candidate_y [clamp $candidate_y $low_y $high_y]
        if {[llength [blocking $candidate_x $candidate_y]] > 0} {
          continue
        }
        set distance [expr {abs($candidate_x - $spot_x) + abs($candidate_y - $spot_y)}]
        if {[llength $best] == 0 || $distance < [lindex $best 2]} {
          set best [list $candidate_x $candidate_y $distance]
        }
      }
      if {[llength $best] == 0} {
        continue
      }
      lassign $best spot_x spot_y
    }
    $inst setLocation [expr {int($spot_x)}] [expr {int($spot_y)}]
    incr moved
  }
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 959 "off-path buffers: $moved moves, [llength [off_path_buffers]] left"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -max_count 10
