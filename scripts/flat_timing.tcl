# Flat timing of dfe_top with its eight tiles, for one mode and one corner, or
# with FLAT_STEP=budgets the tile's minimum input budgets from its own SDC

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "flat_timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

# The tile's minimum input delays as its SDC of the mode sets them, in a session
# of the tile alone. A second link_design in the flat session cuts the nets
# across the tile pins, so this step runs on its own.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "budgets"} {
  foreach library [setting FLAT_LIBS] {
    read_liberty $library
  }
  read_verilog [setting FLAT_TILE_NETLIST]
  link_design dfe_tile

  # the wrapper of set_input_delay that the tile's fast view uses too
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow common input_budgets.tcl]
  record_input_budgets
  if {[catch {read_sdc [setting FLAT_SDC]} message]} {
    fail "reading [setting FLAT_SDC]: $message"
  }
  if {[dict size $::input_budgets] == 0} {
    fail "[setting FLAT_SDC] sets no minimum input delay"
  }
  set channel [open [setting FLAT_BUDGETS] w]
  dict for {port value} $::input_budgets {
    puts $channel "$port $value"
  }
  close $channel
  puts "flat_timing: [dict size $::input_budgets] minimum input budgets from [setting FLAT_SDC]"
  exit 0
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: no file at $path"
  }
}
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set slack_property [dict get {setup slack_max hold slack_min} $check]

# libraries of this corner
foreach library [setting FLAT_LIBS] {
  read_liberty $library
}

# the top, with the tile as a module from its own netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dfe_top

set tiles [lsort -dictionary [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  fail "expected eight tiles, found [llength $tiles]: $tiles"
}

# The parasitics go in ahead of the SDC, so that at_mean_arrival picks the top
# ports' reference register on the extracted tree, as the flow and sign-off do.
# A load set after read_spef is timed wrongly until the SPEF is read again, so
# every SPEF is read once more after the SDC. The top's alone would drop the
# tile side of each net across a tile pin.
proc read_parasitics {tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics $tiles
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Shift leaves scan_enable free, so every clock gate passes the clock and the SE
# and TE paths are timed. Held at 1, it would make OpenSTA drop the ICG's only
# rising CLK to GCLK arc, and no flop behind a clock gate would be timed.
set notes {}
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_enable]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] ne "X"} {
    fail "the shift constraints hold scan_enable constant, so no flop behind a clock gate would be timed"
  }
}

read_parasitics $tiles

# Drivers that the SPEF files leave out are tolerated only on nets without loads,
# such as unused macro outputs and tie cells.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "flat_timing: no parasitics for the net of [get_full_name $pin]"
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics"
}

set failures 0

# A rising clock edge must leave every clock gate, or the checks on the flops
# behind it vanish without a word.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] < [llength $tiles]} {
  fail "found [llength $gates] clock gates for [llength $tiles] tiles"
}
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set arrival [get_property $output arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e20} {
    lappend notes "no rising clock edge leaves [get_full_name $output], so no flop behind it is timed"
    incr failures
  }
}

# Groups of paths across the tile edge, by the tile pins they pass. The scan
# groups exist in shift only, since func holds every SDFH flop on D.
set groups {
  enable        {enable}
  reset         {rst}
  row_bus       {row_data*}
  row_strobes   {row_load row_start row_next}
  tap_bus       {tap_data* tap_beat* tap_load}
  soft_return   {soft_valid soft_data*}
  sample_return {sample_valid sample_data*}
}
if {$mode eq "shift"} {
  lappend groups scan_in {scan_in*} scan_out {scan_out*}
}
set full_paths {enable row_bus tap_bus}

proc crossing_slack {pin tile property} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set worst ""
  foreach load [sta::net_connected_pins [get_nets -of_objects $pin]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
    if {[string match $tile/* [get_full_name $load]] != $inside} continue
    set slack [get_property $load $property]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set rows {}
set worst_paths {}
foreach {group patterns} $groups {
  foreach tile $tiles {
    set through [get_pins [lmap pattern $patterns {string cat $tile / $pattern}]]

    # Every pin of the group must carry a timed path. A tile pin has no timing node
    # of its own, so the leaf loads across it stand for it: inside the tile for an
    # input, at the top for an output.
    set untimed {}
    foreach pin $through {
      set slack [crossing_slack $pin $tile $slack_property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed [get_full_name $pin]
      }
    }

    set options [list -through $through -path_delay $delay]
    set ends [find_timing_paths {*}$options -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend rows [list $group $tile [llength $through] [llength $untimed] 0 - "no path"]
      incr failures
      continue
    }
    if {[llength $untimed] > 0} {
      lappend notes "$group: no timed path through [join [lrange $untimed 0 3] {, }][expr {[llength $untimed] > 4 ? " and more" : ""}]"
      incr failures
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_property $worst endpoint]
    lappend rows [list $group $tile [llength $through] [llength $untimed] [llength $ends] \
      [format %.1f $slack] "$start -> [get_full_name $end]"]
    if {$slack < 0} {
      incr failures
    }
    if {![dict exists $worst_paths $group] || $slack < [lindex [dict get $worst_paths $group] 0]} {
      dict set worst_paths $group [list $slack $options $end]
    }
  }
}

# The eight tiles share one netlist, so each group must end at as many
# endpoints in every tile. This also catches an exception on one tile's pins,
# which OpenSTA's pin slack does not show.
foreach {group patterns} $groups {
  set counts [lsort -unique [lmap row $rows {
    if {[lindex $row 0] ne $group} continue
    lindex $row 4
  }]]
  if {[llength $counts] > 1} {
    lappend notes "$group: the tiles differ in endpoints ([join $counts {, }])"
    incr failures
  }
}

# Earliest arrival at each tile input at FF against the tile's minimum budget of
# the mode, from the mean clock arrival at that tile's registers (each register
# midway between its early and late arrival, as at_mean_arrival takes it). A tile
# pin has no timing node, so its earliest load inside the tile stands for it.
# scan_enable is held at 0 in func, so its budget is compared in shift only.
set arrival_rows {}
if {$check eq "hold"} {
  set budgets {}
  set channel [open [setting FLAT_BUDGETS] r]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "cannot read the budget line '$line'"
    }
    dict set budgets {*}$line
  }
  close $channel

  set sums {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    if {$tile ni $tiles || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20
        || abs($late) > 1e20} {
      fail "no clock arrival at $name"
    }
    dict lappend sums $tile [expr {($early + $late) / 2}]
  }
  set means {}
  foreach tile $tiles {
    if {![dict exists $sums $tile]} {
      fail "$tile has no register on clk"
    }
    set values [dict get $sums $tile]
    dict set means $tile [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  set input_groups [dict remove $groups soft_return sample_return scan_out]
  dict set input_groups scan_in {scan_in*}
  if {$mode eq "shift"} {
    dict set input_groups scan_enable {scan_enable}
  }
  set grouped {}
  foreach {group patterns} $input_groups {
    set earliest ""
    set pins 0
    set early {}
    foreach tile $tiles {
      set mean [lindex [dict get $means $tile] 1]
      foreach pin [get_pins [lmap pattern $patterns {string cat $tile / $pattern}]] {
        set name [get_full_name $pin]
        set port [string range $name [string length $tile/] end]
        dict set grouped $name 1
        incr pins
        if {![dict exists $budgets $port]} {
          fail "the tile's constraints give $port no minimum delay"
        }
        set budget [dict get $budgets $port]
        set arrival ""
        foreach load [sta::net_connected_pins [get_nets -of_objects $pin]] {
          if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
          if {![string match $tile/* [get_full_name $load]]} continue
          foreach edge {rise fall} {
            set time [get_property $load arrival_min_$edge]
            if {[string is double -strict $time] && abs($time) < 1e20 && ($arrival eq "" || $time < $arrival)} {
              set arrival $time
            }
          }
        }
        if {$arrival eq ""} {
          fail "no arrival at a load of $name"
        }
        set arrival [expr {$arrival - $mean}]
        if {$arrival < $budget} {
          lappend early [list $arrival $name]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival $budget $name]
        }
      }
    }
    if {$pins == 0} {
      fail "no tile pin matches the group $group"
    }
    lassign $earliest arrival budget name
    lappend arrival_rows [list $group $pins [llength $early] [format %.1f $arrival] $budget $name]
    if {[llength $early] > 0} {
      set first [lmap entry [lrange [lsort -real -index 0 $early] 0 3] {format "%2\$s at %1\$.1f ps" {*}$entry}]
      lappend notes "$group: [llength $early] pins arrive ahead of their minimum budget, earliest [join $first {, }]"
      incr failures
    }
  }

  # Every tile input but the clock, and scan_enable in func, must be in a group.
  foreach tile $tiles {
    foreach pin [get_pins $tile/* -filter "direction == input"] {
      set name [get_full_name $pin]
      set ungrouped [expr {$mode eq "func" ? [list $tile/clk $tile/scan_enable] : [list $tile/clk]}]
      if {![dict exists $grouped $name] && $name ni $ungrouped} {
        fail "the tile input $name belongs to no group"
      }
    }
  }
}

# summary, then the worst path of the broadcast groups in full
set channel [open $report w]
puts $channel "Flat timing of dfe_top, mode $mode, $corner, $check"
puts $channel ""
puts $channel [format "%-14s %-8s %5s %8s %9s %12s  %s" group tile pins untimed endpoints "slack (ps)" \
  "worst path"]
foreach row $rows {
  puts $channel [format "%-14s %-8s %5s %8s %9s %12s  %s" {*}$row]
}
if {[llength $arrival_rows] > 0} {
  puts $channel ""
  puts $channel "Earliest arrival at the tile inputs in ps after the mean clock arrival at each tile's registers"
  dict for {tile figures} $means {
    puts $channel [format "mean %-8s %5d registers %8.1f ps" $tile {*}$figures]
  }
  puts $channel [format "%-14s %-12s %5s %6s %9s %7s  %s" "" group pins early earliest budget "earliest pin"]
  foreach row $arrival_rows {
    puts $channel [format "%-14s %-12s %5s %6s %9s %7s  %s" arrival {*}$row]
  }
}
if {[llength $notes] > 0} {
  puts $channel ""
  foreach note $notes {
    puts $channel "note: $note"
  }
}
close $channel

foreach group $full_paths {
  if {![dict exists $worst_paths $group]} continue
  lassign [dict get $worst_paths $group] slack options end
  set channel [open $report a]
  puts $channel "\nWorst path of $group, mode $mode, $corner, $check\n"
  close $channel
  report_checks {*}$options -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

set channel [open $report r]
puts [read $channel]
close $channel
if {$failures > 0} {
  fail "$failures tile rows, pins or clock gates fail"
}
puts "FLAT TIMING PASS"
