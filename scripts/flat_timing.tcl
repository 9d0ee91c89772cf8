# Flat timing of dfe_top with its eight tiles, for one mode and one corner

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

# The SDC goes in ahead of the parasitics, since a load set after read_spef is
# timed wrongly until the SPEF is read again. The layouts have their trees, so
# the port budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Shift leaves scan_enable free here. Held at 1, it makes OpenSTA drop the ICG's
# only rising CLK to GCLK arc, so no flop behind a clock gate would be timed.
# Free, every arc and check of shift stays in, and the D legs come on top.
set notes {}
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_enable]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] ne "1"} {
    fail "the shift constraints no longer hold scan_enable at 1, so this session needs a new look"
  }
  unset_case_analysis $scan_enable
  lappend notes "scan_enable left free: the constraints' case analysis of 1 was removed for this session"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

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

# summary, then the worst path of the broadcast groups in full
set channel [open $report w]
puts $channel "Flat timing of dfe_top, mode $mode, $corner, $check"
puts $channel ""
puts $channel [format "%-14s %-8s %5s %8s %9s %12s  %s" group tile pins untimed endpoints "slack (ps)" \
  "worst path"]
foreach row $rows {
  puts $channel [format "%-14s %-8s %5s %8s %9s %12s  %s" {*}$row]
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
