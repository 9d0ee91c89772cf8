# Clock slew at every clock tree pin, insertion delay and skew across dfe_top and its
# tiles, and the lead of the memory clock pins, for one mode and one corner; dfe_tile
# alone for its own tree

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

set level [setting FLAT_LEVEL]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set inputs {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC}
if {$level eq "dfe_top"} {
  lappend inputs FLAT_TOP_NETLIST FLAT_TOP_SPEF
} elseif {$level ne "dfe_tile"} {
  fail "unknown level $level"
}
foreach name $inputs {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: no file at $path"
  }
}

# libraries of this corner
foreach library [setting FLAT_LIBS] {
  read_liberty $library
}

# the top with the tile as a module from its own netlist, or the tile alone
read_verilog $::env(FLAT_TILE_NETLIST)
if {$level eq "dfe_top"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design dfe_top
  set tiles [lsort -dictionary [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
  if {[llength $tiles] != 8} {
    fail "expected eight tiles, found [llength $tiles]: $tiles"
  }
} else {
  link_design dfe_tile
  set tiles {}
}

# Every clock-path transition limit that the SDC sets is noted on its way in,
# for each clock and edge.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags {}
  set values {}
  foreach arg $args {
    if {$arg in {-clock_path -data_path -rise -fall}} {
      lappend flags $arg
    } elseif {[string match -* $arg] && ![string is double -strict $arg]} {
      error "clock_check reads no set_max_transition $arg"
    } else {
      lappend values $arg
    }
  }
  if {"-clock_path" in $flags} {
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
      error "clock_check cannot read set_max_transition $args"
    }
    lassign $values value objects
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
        lappend edges $edge
      }
    }
    foreach object $objects {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        set clocks [list $object]
      } else {
        set clocks [get_clocks -quiet $object]
      }
      if {[llength $clocks] == 0} {
        error "set_max_transition -clock_path names $object, which is no clock"
      }
      foreach clock $clocks {
        foreach edge $edges {
          set key [list [get_name $clock] $edge]
          if {![dict exists $::clock_slew_limits $key] || $value < [dict get $::clock_slew_limits $key]} {
            dict set ::clock_slew_limits $key $value
          }
        }
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# The layouts have their trees, so the port budgets count from the clock arrival
# at the registers.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "reading $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# Shift leaves scan_enable free, as in the flat path sessions. Held at 1, it
# would make OpenSTA drop the clock gates' rising CLK to GCLK arc, so no rising
# clock edge would reach the branches behind a gate.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_enable]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] ne "X"} {
    fail "the shift constraints hold scan_enable constant, so no clock edge would pass a clock gate"
  }
}

if {$level eq "dfe_top"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
} else {
  read_spef $::env(FLAT_TILE_SPEF)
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
puts $channel "Clock tree of $level[expr {$level eq "dfe_top" ? " with its tiles" : ""}], mode $mode, $corner"
set failures 0

# clock slew at every pin of the clock tree
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    if {![dict exists $clock_slew_limits [list [get_name $clock] $edge]]} {
      fail "the constraints set no set_max_transition -clock_path for the $edge edge of [get_name $clock]"
    }
  }
}
set pins 0
set memory_pins 0
set measured {}
set over {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    fail "no clock reaches [get_full_name $pin], which lies on a clock tree"
  }
  incr pins
  dict set measured [get_full_name $pin] 1
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr memory_pins
  }
  set pin_worst {}
  foreach edge {rise fall} {
    set limit ""
    foreach clock $clocks {
      set value [dict get $clock_slew_limits [list [get_name $clock] $edge]]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      fail "no $edge slew at [get_full_name $pin]"
    }
    if {$pin_worst eq "" || $slew - $limit > [lindex $pin_worst 0] - [lindex $pin_worst 1]} {
      set pin_worst [list $slew $limit [get_full_name $pin] $edge]
    }
  }
  lassign $pin_worst slew limit
  if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
    set worst $pin_worst
  }
  if {$slew > $limit} {
    lappend over $pin_worst
  }
}
# Every register clock pin must have been measured, except those of the spare flops,
# whose clock pins are tied low by design (flow/common/spare_cells.tcl); they are counted.
set register_pins [all_registers -clock_pins]
set spare_flops 0
foreach pin $register_pins {
  set owner [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {(^|/)spare_[^/]*$} $owner]} {
    if {[dict exists $measured [get_full_name $pin]]} {
      fail "the spare flop clock pin [get_full_name $pin] lies on a clock tree"
    }
    incr spare_flops
    continue
  }
  if {![dict exists $measured [get_full_name $pin]]} {
    fail "the register clock pin [get_full_name $pin] lies on no clock tree"
  }
}

puts $channel ""
if {$pins == 0} {
  puts $channel "no pin lies on a clock tree"
  incr failures
} else {
  puts $channel [format "clock slew at %d clock tree pins, worst %.1f ps against %.1f at %s (%s)" \
    $pins {*}$worst]
  puts $channel "among them $memory_pins memory pins and [expr {[llength $register_pins] - $spare_flops}] register clock pins; $spare_flops spare flops with tied clock pins left out"
  puts $channel "[llength $over] pins over their limit"
}
if {[llength $over] > 0} {
  set over [lsort -real -decreasing -index 0 $over]
  foreach entry [lrange $over 0 9] {
    puts $channel [format "  %.1f ps against %.1f at %s (%s)" {*}$entry]
  }
  incr failures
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
      set level [lindex $levels 0]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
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
# The limits hold for the whole tree, so the tile alone is shown, not judged.
if {$mode eq "func" && $corner eq "SS"} {
  set levels [concat [expr {$level eq "dfe_top" ? "top" : "tile"}] $tiles]
  set derated [flop_arrivals $levels]
  unset_timing_derate
  set nominal [flop_arrivals $levels]

  puts $channel ""
  puts $channel "Clock arrival at the flops of clk in ps, nominal and with the late derate"
  puts $channel [format "%-8s %7s %9s %9s %7s %9s" level flops earliest latest spread derated]
  set low 1e9
  set high -1e9
  set derated_high -1e9
  foreach part $levels {
    lassign [dict get $nominal $part] count first first_pin last last_pin
    if {$count == 0} {
      fail "$part has no flop on clk"
    }
    set late [lindex [dict get $derated $part] 3]
    puts $channel [format "%-8s %7d %9.1f %9.1f %7.1f %9.1f" $part $count $first $last \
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
  if {$level eq "dfe_top"} {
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
  } else {
    puts $channel [format "latest   %7.1f ps at %s (%.1f derated), from the tile's clock pin" $high \
      $high_pin $derated_high]
    puts $channel [format "earliest %7.1f ps at %s" $low $low_pin]
    puts $channel [format "spread   %7.1f ps" $spread]
  }
}

# Clock gates between the clock port and a pin, found by walking back through
# the drivers of its net, which must be buffers, inverters or gates.
proc clock_gates_ahead {pin} {
  set gates {}
  set start [get_full_name $pin]
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      return $gates
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "the clock net of $start has [llength $drivers] drivers at [get_full_name $net]"
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} {
        fail "$master [get_full_name $cell] lies on the clock path of $start"
      }
    }
  }
  fail "the clock path of $start is longer than 100 cells"
}

# Memory clock pins lead the top's register leaves by 40 to 80 ps, so that their
# typical-only hold holds at FF. The lead is taken at each pin, behind its gate where
# it has one, from the mean of the top's own flops, without the OCV derate.
if {$level eq "dfe_top" && $mode eq "func"} {
  set memory_clock_pins 24
  lassign [dict get {SS {most 80.0} FF {least 40.0}} $corner] bound lead_limit
  unset_timing_derate

  set leaves 0
  set sum 0.0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_tile* $name] || [string match ICG* $master]} continue
    if {![string match *_ASAP7_75t_* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no clock arrival at $name"
    }
    incr leaves
    set sum [expr {$sum + $arrival}]
  }
  if {$leaves == 0} {
    fail "the top has no flop on clk"
  }
  set mean [expr {$sum / $leaves}]

  set rows {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {![sta::is_clock $pin]} continue
      set name [get_full_name $pin]
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
        fail "clk does not reach the memory clock pin $name"
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "no clock arrival at $name"
      }
      set gates [clock_gates_ahead $pin]
      set lead [expr {$mean - $arrival}]
      set miss [expr {$bound eq "most" ? $lead > $lead_limit : $lead < $lead_limit}]
      lappend rows [list $lead $arrival $name [expr {[llength $gates] ? [join $gates ,] : "-"}] $miss]
    }
  }

  puts $channel ""
  puts $channel [format "Memory clock pins against the mean of %d top flops on clk (%.1f ps), lead at %s %.0f ps" \
    $leaves $mean $bound $lead_limit]
  puts $channel [format "%9s %11s  %-8s %-48s %s" "lead (ps)" "arrival" "" "pin" "clock gate"]
  set misses 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row lead arrival name gate miss
    puts $channel [format "%9.1f %11.1f  %-8s %-48s %s" $lead $arrival [expr {$miss ? "MISS" : "ok"}] $name $gate]
    incr misses $miss
  }
  set gated [llength [lsearch -all -index 3 -not -exact $rows -]]
  puts $channel "[llength $rows] memory clock pins, $gated behind a clock gate, $misses outside the lead limit"
  if {[llength $rows] != $memory_clock_pins} {
    puts $channel "expected $memory_clock_pins memory clock pins"
    incr failures
  }
  if {$misses > 0} {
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
