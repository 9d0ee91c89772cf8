# Clock insertion delay and skew across dfe_top and its tiles, and clock slew
# where the constraints limit it, for one mode and one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "clock_check: $message"
  puts "CLOCK CHECK FAIL"
  exit 1
}

set insertion_limit 595.0
set skew_limit 100.0

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: no file at $path"
  }
}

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

# Every clock-path transition limit that the SDC sets is noted on its way in.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex $args end-1]
    foreach clock [lindex $args end] {
      set name [get_name $clock]
      if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
        dict set ::clock_slew_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# The layouts have their trees, so the port budgets count from the clock arrival
# at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Drivers that the SPEF files leave out are tolerated only on nets without loads.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    fail "no parasitics for the net of [get_full_name $pin]"
  }
}

set channel [open $report w]
puts $channel "Clock tree of dfe_top with its tiles, mode $mode, $corner"
set failures 0

# clock slew at every pin of the clock tree
puts $channel ""
if {[llength $clock_slew_limits] == 0} {
  puts $channel "The constraints set no set_max_transition -clock_path, so clock slew is not checked."
} else {
  set pins 0
  set over 0
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_slew_limits $name]} {
        set value [dict get $clock_slew_limits $name]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} continue
    set slew [get_property $pin slew_max]
    incr pins
    if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $slew $limit [get_full_name $pin]]
    }
    if {$slew > $limit} {
      if {$over < 10} {
        puts $channel [format "clock slew %.1f ps over %.1f at %s" $slew $limit [get_full_name $pin]]
      }
      incr over
    }
  }
  if {$pins == 0} {
    puts $channel "No clock pin is under a clock-path transition limit."
    incr failures
  } else {
    puts $channel [format "Clock slew at %d clock tree pins, worst %.1f ps against %.1f at %s" \
      $pins {*}$worst]
    puts $channel "$over pins over their limit"
  }
  if {$over > 0} {
    incr failures
  }
}

# Latest and earliest clock arrival at the flops of clk, for the top and each tile.
# Memory clock pins are tapped ahead of the flops on purpose, so only
# standard-cell flops count.
proc flop_arrivals {levels} {
  foreach level $levels {
    dict set result $level [list 0 1e9 {} -1e9 {}]
  }
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {$level ni $levels} {
      set level top
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $name"
    }
    lassign [dict get $result $level] count low low_pin high high_pin
    incr count
    if {$arrival < $low} {
      set low $arrival
      set low_pin $name
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin $name
    }
    dict set result $level [list $count $low $low_pin $high $high_pin]
  }
  return $result
}

# Insertion delay and skew are judged at SS without the 5% OCV derate, which is
# a margin on paths rather than part of the tree. The derated figures are shown.
if {$mode eq "func" && $corner eq "SS"} {
  set levels [concat top $tiles]
  set derated [flop_arrivals $levels]
  unset_timing_derate
  set nominal [flop_arrivals $levels]

  puts $channel ""
  puts $channel "Clock arrival at the flops of clk in ps, nominal and with the late derate"
  puts $channel [format "%-8s %7s %9s %9s %7s %9s" level flops earliest latest spread derated]
  set low 1e9
  set high -1e9
  set derated_high -1e9
  foreach level $levels {
    lassign [dict get $nominal $level] count first first_pin last last_pin
    if {$count == 0} {
      fail "$level has no flop on clk"
    }
    set late [lindex [dict get $derated $level] 3]
    puts $channel [format "%-8s %7d %9.1f %9.1f %7.1f %9.1f" $level $count $first $last \
      [expr {$last - $first}] $late]
    if {$first < $low} {
      set low $first
      set low_pin $first_pin
    }
    if {$last > $high} {
      set high $last
      set high_pin $last_pin
    }
    set derated_high [expr {max($derated_high, $late)}]
  }
  set spread [expr {$high - $low}]
  puts $channel ""
  puts $channel [format "latest   %7.1f ps at %s, limit %.0f (%.1f derated)" $high $high_pin \
    $insertion_limit $derated_high]
  puts $channel [format "earliest %7.1f ps at %s" $low $low_pin]
  puts $channel [format "skew     %7.1f ps across tiles and top, limit %.0f" $spread $skew_limit]
  if {$high > $insertion_limit} {
    puts $channel "insertion delay over the limit"
    incr failures
  }
  if {$spread > $skew_limit} {
    puts $channel "skew over the limit"
    incr failures
  }
}
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
if {$failures > 0} {
  fail "the clock tree misses a limit"
}
puts "CLOCK CHECK PASS"
