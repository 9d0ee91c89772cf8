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

# Groups of paths across the tile edge, by the tile pins they pass. In shift the
# SDFH flops check D only while SE is low, so the row bus, tap bus and return
# paths carry no check there, and the scan paths across the edge are timed instead.
if {$mode eq "func"} {
  set groups {
    enable        {enable}
    row_bus       {row_data* row_load row_start row_next}
    tap_bus       {tap_data* tap_beat* tap_load}
    soft_return   {soft_valid soft_data*}
    sample_return {sample_valid sample_data*}
  }
} else {
  set groups {
    enable   {enable}
    scan_in  {scan_in*}
    scan_out {scan_out*}
  }
}

set rows {}
set worst_paths {}
set notes {}
set failures 0

# A rising clock edge must leave every tile's root gate, or the checks on the
# tile's flops vanish without a word.
foreach tile $tiles {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" $tile/*] {
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set arrival [get_property $output arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      lappend notes "no rising clock edge leaves [get_full_name $output], so no flop behind it is timed"
      incr failures
    }
  }
}
foreach {group patterns} $groups {
  foreach tile $tiles {
    set through [get_pins [lmap pattern $patterns {string cat $tile / $pattern}]]
    set options [list -through $through -path_delay $delay]

    # The enable path ends at the tile's root clock gate.
    set targets {}
    if {$group eq "enable"} {
      set gates [get_cells -quiet -filter "ref_name =~ ICG*" $tile/*]
      if {[llength $gates] == 0} {
        fail "$tile has no clock gate"
      }
      set targets [list -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]]
    }

    set ends [find_timing_paths {*}$options {*}$targets -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend rows [list $group $tile 0 - "no path"]
      incr failures
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_property $worst endpoint]
    lappend rows [list $group $tile [llength $ends] [format %.1f $slack] "$start -> [get_full_name $end]"]
    if {$slack < 0} {
      incr failures
    }
    if {![dict exists $worst_paths $group] || $slack < [lindex [dict get $worst_paths $group] 0]} {
      dict set worst_paths $group [list $slack $options $end]
    }
  }
}

# summary, then the worst path of each group in full
set channel [open $report w]
puts $channel "Flat timing of dfe_top, mode $mode, $corner, $check"
puts $channel ""
puts $channel [format "%-14s %-8s %9s %12s  %s" group tile endpoints "slack (ps)" "worst path"]
foreach row $rows {
  puts $channel [format "%-14s %-8s %9s %12s  %s" {*}$row]
}
if {[llength $notes] > 0} {
  puts $channel ""
  puts $channel [join $notes "\n"]
}
close $channel

foreach {group worst} $worst_paths {
  lassign $worst slack options end
  set channel [open $report a]
  puts $channel "\nWorst path of $group\n"
  close $channel
  report_checks {*}$options -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

set channel [open $report r]
puts [read $channel]
close $channel
if {$failures > 0} {
  fail "$failures groups or clock gates fail"
}
puts "FLAT TIMING PASS"
