# Clock slew repair on the routed top, timed on its extracted parasitics, ahead of eco.tcl
# (make top-eco ECO_CLOCK=1)
#
# The tree builder and the split by location (clock_split.tcl) bound a clock net's span,
# but not the way that its wire must take. In the build at 5d8a63f one level-4 buffer east
# of the history memory drove nine leaf buffers over 58.4 um, six of them west of the
# memory. M4 is blocked over the memory and M6 above it is crowded by the grid and the
# spine's buses, so the route went 33 um south and back (about 130 um of wire, 22 fF,
# 3.1 kOhm), and the six far leaf inputs saw up to 136.1 ps at SS against the 100 ps clock
# path limit. The slew was 134.3 ps at FF too, so it comes from the wire, not the driver.
#
# Every clock tree pin whose slew at SS on the extracted wires is over the limit less a
# 10 ps margin gets a repeater: a copy of its net's driver at the centre of the failing
# loads, which then drives them. The long wire then carries one input pin instead of
# several, and the failing loads get a short net. Only the new cells are legalized, only
# the changed nets are routed again, and the result is extracted, so that the second
# session (eco.tcl) times its slew and hold repair on the changed clock.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the SDC's clock path limit (set_max_transition -clock_path 100) less the margin
set clock_slew_target 90.0

set block [ord::get_db_block]
proc signature {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# Clock tree pins (by the timer's clock network) that are inputs, with their worst edge
proc clock_input_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin] \
          || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend slews [list $pin [tcl::mathfunc::max [get_property $pin slew_max_rise] \
      [get_property $pin slew_max_fall]]]
  }
  return $slews
}

# load pins over the target, by net; only nets that a buffer drives can be repeated
set failing [dict create]
set worst 0.0
foreach entry [clock_input_slews] {
  lassign $entry pin slew
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $clock_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" \
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 968 [format "clock slew: %s %.1f ps, not driven by a buffer, left as it is" \
      [get_full_name $pin] $slew]
    continue
  }
  dict lappend failing [$net getName] $iterm
  utl::info FLW 960 [format "clock slew: %s %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
utl::info FLW 961 [format "clock slew: worst %.1f ps on the extracted wires, %d nets over %.0f ps" \
  $worst [dict size $failing] $clock_slew_target]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set count 0
dict for {net_name iterms} $failing {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set name eco_clkbuf_$count
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  if {$repeater eq "NULL"} {
    utl::error FLW 962 "clock slew: cannot create $name"
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set repeated_net [odb::dbNet_create $block eco_clknet_$count]
  $repeated_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $repeated_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated_net
  dict set touched $net_name $net
  dict set touched [$repeated_net getName] $repeated_net
  utl::info FLW 963 [format "clock slew: %s drives %d of the loads of %s from (%.1f, %.1f)" $name \
    [llength $iterms] $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}
utl::info FLW 964 "clock slew: $count repeaters"
global_connect

# Only the repeaters are legalized: the other cells are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [dict get $before $name] eq [signature $inst]} {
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
foreach inst [$block getInsts] {
  if {[string match eco_clkbuf_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    utl::info FLW 965 [format "clock slew: %s legalized at (%.1f, %.1f)" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 966 "[dict size $touched] clock nets rerouted"
# Wires cut on a gcell line inside their own pin stop the router with DRT-1231 (see
# split_nodes.tcl); those nets are routed again too.
source [file join [file dirname [info script]] split_nodes.tcl]
remove_split_node_wires $block
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_3_clock.odb

# the second session's parasitics, extracted as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_clock.spef
}
set worst 0.0
set over 0
foreach entry [clock_input_slews] {
  lassign $entry pin slew
  set worst [expr {max($worst, $slew)}]
  if {$slew > 100.0} {
    incr over
  }
}
utl::info FLW 967 [format "clock slew after the repair, extracted: worst %.1f ps, %d pins over 100 ps" $worst $over]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
