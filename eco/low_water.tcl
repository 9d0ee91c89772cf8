# Low-water ECO on the routed top of release 1.1: new cones, placement, repair and route
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json
read_db $::env(ECO_DB)

# Global route follows every change from here, so that only the changed nets get new guides.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_low_water_
set stream [open $::env(ECO_CONES)]
set cones [json::json2dict [read $stream]]
close $stream

# start state
proc signature {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "low water: the routed top has no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "low water: no master $name"
  }
  return $master
}

proc clean {name} {
  return [regsub -all {[^A-Za-z0-9_]+} [string trim $name "\\_"] _]
}

# ---------------------------------------------------------------------------
# netlist
# ---------------------------------------------------------------------------

# Nets of the patched netlist: a cone input is the net of the same flop pin in the routed
# top, and every other net is made new.
set leaves [dict get $cones leaves]
set registers [dict get $cones registers]
set nets [dict create]
proc net_for {name} {
  global nets leaves registers prefix block
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $leaves $name]} {
    lassign [dict get $leaves $name] kind owner pin
    if {$kind ne "inst"} {
      utl::error FLW 982 "low water: cone input $name comes from a $kind, which the ECO does not take"
    }
    if {![dict exists $registers $owner]} {
      set net [[[find_inst $owner] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 983 "low water: $owner/$pin has no net in the routed top"
      }
      dict set nets $name $net
      return $net
    }
  }
  set net [odb::dbNet_create $block $prefix[clean $name]]
  if {$net eq "NULL"} {
    utl::error FLW 984 "low water: cannot make the net $prefix[clean $name]"
  }
  dict set nets $name $net
  return $net
}

# new flops, as scan flops that keep their synthesized names
set new_flops {}
dict for {name register} $registers {
  set master [dict get $register master]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([RLS]+)$} $master -> edge drive vt]} {
    utl::error FLW 985 "low water: new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [find_master SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net_name} [dict get $register pins] {
    if {$pin ne "CLK"} {
      [$flop findITerm $pin] connect [net_for $net_name]
    }
  }
  lappend new_flops $flop
}
utl::info FLW 986 "low water: [llength $new_flops] new flops"

# cone cells
set new_cells {}
dict for {name cell} [dict get $cones cells] {
  set inst [odb::dbInst_create $block [find_master [dict get $cell master]] $prefix[clean $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 987 "low water: cannot make the instance $prefix[clean $name]"
  }
  foreach {pin net_name} [dict get $cell pins] {
    [$inst findITerm $pin] connect [net_for $net_name]
  }
  lappend new_cells $inst
}
utl::info FLW 988 "low water: [llength $new_cells] cone cells"

# Changed registers keep their scan and clock pins, and only their D pins move.
set old_nets {}
foreach endpoint [dict get $cones endpoints] {
  set name [dict get $endpoint inst]
  if {[dict exists $registers $name]} {
    continue
  }
  set iterm [[find_inst $name] findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_for [dict get $endpoint net]]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  utl::info FLW 989 "low water: $name/[dict get $endpoint pin] moved to the new cone"
}

# Cells of the old cones that now drive nothing are removed, from the moved D pins back.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set stream [open $::env(REPORTS_DIR)/low_water_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream
utl::info FLW 990 "low water: [llength $removed] cells of the old cones removed"
write_db $::env(RESULTS_DIR)/5_4_1_netlist.odb

# ---------------------------------------------------------------------------
# placement, clock and scan
# ---------------------------------------------------------------------------

# Each new cell goes to the centre of the nets that it is on, each net counting its placed
# pins, and the new cells settle over a few rounds. Nets of more than 16 pins are left out,
# since their centre says little about where the cell belongs.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [concat $new_flops $new_cells]
set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 16} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set count 0
      foreach other $others {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[dict exists $placed [$owner getName]] && ![dict get $placed [$owner getName]]} {
          continue
        }
        lassign [centre $owner] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + $net_x / $count}]
        set sum_y [expr {$sum_y + $net_y / $count}]
        incr weight
      }
    }
    if {$weight > 0} {
      $inst setLocation [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict get $placed [$inst getName]]} {
    utl::error FLW 991 "low water: [$inst getName] has no placed neighbour"
  }
}

# The new flops hang on the clock net of the nearest response_data flop, which is on the
# ungated register tree, so a write during a stall still reaches them.
set response_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_ctrl.response_data\\\[*} [$inst getName]]} {
    lappend response_flops $inst
  }
}
if {[llength $response_flops] != 32} {
  utl::error FLW 992 "low water: [llength $response_flops] response_data flops, 32 expected"
}
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
set response_clock_root ""
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach flop $response_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$response_clock_root eq ""} {
    set response_clock_root $root
  } elseif {$root ne $response_clock_root} {
    utl::error FLW 993 "low water: response_data flops on clock roots $response_clock_root and $root"
  }
}
foreach flop $new_flops {
  set neighbour [nearest $flop $response_flops]
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  if {[clock_root $clock_net] ne $response_clock_root} {
    utl::error FLW 994 "low water: [$flop getName] is not clocked from $response_clock_root"
  }
  utl::info FLW 995 "low water: [$flop getName] clocked by [$clock_net getName], as [$neighbour getName]"
}

# The four clk chains are balanced to within one flop, so the new flops go in pairs, by bit,
# one pair in front of the flop of each clk chain that is nearest to their centre. A chain is
# traced from its scan_in pin through SI pins, and through the buffers and inverters that
# hold repair put on it.
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth >= 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc chain_flops {index} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 975 "low water: no port scan_in\[$index\]"
  }
  set flops {}
  set net [$port getNet]
  while {1} {
    set flop [next_scan_flop $net 0]
    if {$flop eq ""} {
      return $flops
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [centre $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set names [lsort -dictionary [lmap flop $new_flops {$flop getName}]]
foreach chain {16 17 18 19} pair {{0 1} {2 3} {4 5} {6 7}} {
  set members [chain_flops $chain]
  if {[llength $members] < 1000} {
    utl::error FLW 976 "low water: chain $chain traced to only [llength $members] flops"
  }
  set follower ""
  set follower_distance 0
  foreach candidate $members {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $centre_x) + abs($cy - $centre_y)}]
    if {$follower eq "" || $distance < $follower_distance} {
      set follower $candidate
      set follower_distance $distance
    }
  }
  set link [[$follower findITerm SI] getNet]
  set scan_enable [[$follower findITerm SE] getNet]
  foreach position $pair {
    set flop [$block findInst [lindex $names $position]]
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect $scan_enable
    set link [[$flop findITerm QN] getNet]
  }
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $link
  utl::info FLW 997 [format "low water: chain %d (%d flops) takes %s and %s in front of %s, %.1f um from their centre" \
    $chain [llength $members] [lindex $names [lindex $pair 0]] [lindex $names [lindex $pair 1]] \
    [$follower getName] [ord::dbu_to_microns $follower_distance]]
}

# supplies of the new cells
global_connect

# Only the new cells are legalized, with every other cell locked.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_2_place.odb

# ---------------------------------------------------------------------------
# repair
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# Every cell and net of the release that the ECO did not touch is kept as it is, so the
# repair works only on the new cells and on the nets that they are on.
set eco_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch true
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
# Buffers go in front of load pins, so release cells that load a new net stay free. Their own
# output nets are kept, so none of them is sized. A new scan pair, for one, ends on the SI pin
# of a release flop up to 170 um away, on another clock leaf.
foreach name [dict keys $eco_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch false
    }
  }
}
utl::info FLW 998 "low water: before the repair, new nets on estimates, the rest on SPEF:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
# The release's least hold slack is 9.7 ps, so with a 5 ps margin the repair takes only the
# new paths and leaves the release's endpoints alone, whose nets it may not touch.
repair_timing -hold -hold_margin 5 -setup_margin 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 999 "low water: after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -max_count 10
foreach net [$block getNets] {
  $net setDoNotTouch false
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
write_db $::env(RESULTS_DIR)/5_4_3_repair.odb

# ---------------------------------------------------------------------------
# route
# ---------------------------------------------------------------------------

# Wires stay only on nets whose cells and pins are as they were.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != $count} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 979 "low water: [dict size $touched] nets rerouted"
set stream [open $::env(REPORTS_DIR)/low_water_rerouted.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
# Wires cut on a gcell line inside their own pin stop the router with DRT-1231, so those
# nets are routed again too.
source [file join [file dirname [info script]] .. flow dfe_top split_nodes.tcl]
remove_split_node_wires $block
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
