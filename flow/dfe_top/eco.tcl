# Slew and hold repair on the routed top, timed on its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
# The clock session's last flavour changes (eco_clock.tcl), on cells of the same footprint
if {[info exists ::env(ECO_AFTER_CLOCK)] && $::env(ECO_AFTER_CLOCK) eq "1"} {
  set flavour_file [file rootname $::env(ECO_DB)]_flavours.txt
  if {![file exists $flavour_file]} {
    utl::error FLW 1022 "no clock session flavours at $flavour_file"
  }
  set channel [open $flavour_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 1023 "clock session flavours: no cell $name or master $master_name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
      utl::info FLW 1024 "clock session flavour: $name in $master_name"
    }
  }
  close $channel
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
# Placement estimates first, then the extracted parasitics over them: every net that the
# repair leaves alone is timed on its SPEF, and every net that it builds or changes gets a
# Steiner estimate with the platform's wire RC. With the SPEF alone the repair has no
# estimate for its own nets (EST-0027) and times them with no wire: in the build at
# cc0121d it drove a 157 um row bus net from a BUFx2, which went from 213.8 ps to
# 281.6 ps at a tile pin.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -max_count 5

set block [ord::get_db_block]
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

# The row bus buffers drive three tiles each over about 100 um of M6, which only the
# extracted wires show over the slew limit at SS, and a few scan paths into the history
# block miss hold at FF. Both are repaired here with the fillers out of the way.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Load pins over their slew limit on the current parasitics, by net
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set loads [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
          || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      utl::error FLW 946 "slew split: cannot read the line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $loads
}

# A buffer that global route's repair could not place on its net's path was legalized
# wherever there was room: at cc0121d the repeater of row_data[375] for tile 2 stood at the
# die's north edge, 60 um off the row bus, so that its wire went 60 um north and back, and
# 157 um in all to the tile pin (213.8 ps against 200 before the ECO). A buffer that drives
# failing loads, and whose way from its source to its loads is more than 1.5 times the
# direct distance and 20 um longer, goes back beside its source. Its two nets keep their
# extracted parasitics, now those of the longer way, so they are left out of the repairs
# below (dont_touch), which would otherwise buffer them for a wire that is gone.
set off_path_nets {}
dict for {net_name pins} [slew_violators] {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer [sta::sta_to_db_inst [$driver instance]]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
    continue
  }
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$source eq "NULL"} {
    continue
  }
  lassign [$source getAvgXY] found source_x source_y
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set xs {}
  set ys {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set direct [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y)}]
  set way [expr {abs($buffer_x - $source_x) + abs($buffer_y - $source_y) \
    + abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y)}]
  if {$way > 1.5 * $direct && $way - $direct > [ord::microns_to_dbu 20.0]} {
    lassign [[$source getInst] getLocation] x y
    $buffer setLocation $x $y
    lappend off_path_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    utl::info FLW 950 [format "off-path buffer %s: %.1f um from its source to its loads, %.1f um direct; moved beside its source" \
      [$buffer getName] [ord::dbu_to_microns $way] [ord::dbu_to_microns $direct]]
  }
}
utl::info FLW 951 "off-path buffers moved: [expr {[llength $off_path_nets] / 2}]"
foreach net $off_path_nets {
  $net setDoNotTouch true
}
# On the database of the clock session (ECO_CLOCK=1) the moves, made outside the repair,
# leave the estimator with nets marked for a new estimate, and repair_design then stops
# (EST-0104). There the estimates are made again and the SPEF read over them, so the moved
# buffers' nets keep their extracted parasitics as said above. The first release 2.0 build
# stopped the same way with no buffer moved, so this runs after every clock session.
if {[info exists ::env(ECO_AFTER_CLOCK)] && $::env(ECO_AFTER_CLOCK) eq "1"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

repair_design -slew_margin 10 -cap_margin 10

# repair_design judges a net's load pins by its own wire model, so it leaves load pins whose
# edge comes from the routed wire: in the build at cc0121d a BUFx16f drove 42 scan enable
# pins 30 um away at up to 325.8 ps against 320 (FF), and row bus nets of 89 um reached a
# tile pin at 202.7 ps against 200 (SS), with the driver's own edge under 60 ps. Each such
# net gets a buffer halfway between its driver and the centre of its failing loads, which
# then drives those loads; the rest of the net keeps its driver, with less load on it.
set split_count 0
dict for {net_name pins} [slew_violators] {
  set net [get_nets $net_name]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 947 "slew split: $net_name has no single driver pin, left as it is"
    continue
  }
  set driver_pin [sta::sta_to_db_pin $driver]
  lassign [$driver_pin getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set x [ord::dbu_to_microns [expr {($driver_x + $centre_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $centre_y) / 2}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$split_count -net_name eco_slew_net_$split_count
  utl::info FLW 948 [format "slew split: %s, %d loads to a buffer at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
  incr split_count
}
utl::info FLW 949 "slew split: $split_count buffers"
foreach net $off_path_nets {
  $net setDoNotTouch false
}

# Hold with the flow's 10 ps margin: with 5 ps, the build at cc0121d ended one scan
# endpoint at -0.3 ps at FF in sign-off.
repair_timing -hold -hold_margin 10 -setup_margin 0

# A hold buffer changes its driver's net, which is then estimated, and the estimate of a
# short net is about twice its extracted load: on the layout of cc0121d one buffer on a scan
# branch raised u_reorder.soft_data_q[18]/QN from 8.7 to 18.5 fF and so moved the register's
# other endpoint from -0.4 to +25.4 ps in the repair's view, which the route then undid.
# So the extracted parasitics are read again, every net that had them is timed on its own
# wires, and an endpoint still under the margin gets a buffer at its pin, whose new net is
# short; this repeats while one is left, up to three rounds.
proc hold_endpoints {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return $ends
}
set hold_count 0
for {set round 1} {1} {incr round} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ends [hold_endpoints 10]
  utl::info FLW 952 [format "hold round %d: %d endpoints under 10 ps on the extracted wires, worst %.1f ps" \
    $round [llength $ends] [sta::worst_slack -min]]
  if {[llength $ends] == 0 || $round > 3} {
    break
  }
  foreach end $ends {
    lassign $end pin slack
    set setup [get_property $pin slack_max]
    if {$setup < 30} {
      utl::warn FLW 953 [format "hold: %s at %.1f ps has %.1f ps of setup, left as it is" \
        [get_full_name $pin] $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr hold_count
  }
}
utl::info FLW 954 "hold: $hold_count buffers at endpoint pins"

# Only new, resized and moved cells are legalized: the others are locked meanwhile. At
# cc0121d's layout, legalizing them all moved neighbours of the new scan enable buffer, and
# their 414 rerouted nets put a history register's output at 403 ps against 320 at SS.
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
utl::info FLW 942 "after the repair, new and changed nets on estimates, the rest on SPEF:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -max_count 10

# Wires stay only on nets whose cells and pins are as they were, so the router redoes
# exactly the nets that the repair touched.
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
utl::info FLW 941 "[dict size $touched] nets rerouted after the repair"
# Wires cut on a gcell line inside their own pin stop the router with DRT-1231 (see
# split_nodes.tcl); those nets are routed again too.
source [file join [file dirname [info script]] split_nodes.tcl]
remove_split_node_wires $block
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
