# Memory clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# The SDC's clock path limit makes repair_design rebuffer long clock wires, which moves
# whole branches by up to 70 ps. It runs here, ahead of the taps and balancing below, so
# that they see the tree as it will stay.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common clock_wires.tcl]
estimate_parasitics -placement
repair_design_helper
source [file join [file dirname [info script]] clock_split.tcl]
split_long_clock_nets 1
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

proc rise_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 933 "no clock arrival at $pin_name"
  }
  return $arrival
}

# register leaves of clk
set leaf_sum 0.0
set leaf_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set leaf_sum [expr {$leaf_sum + [get_property $pin arrival_max_rise]}]
  incr leaf_count
}
set leaf_mean [expr {$leaf_sum / $leaf_count}]

# Clock path of a flop up to the clk port, as the tree buffers that drive it, nearest
# first. It is empty where a clock gate or anything but a buffer lies on the way, and
# for reg_clk.
proc buffer_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
    return {}
  }
  return $path
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [llength [buffer_path $inst]] > 0} {
    lappend flops $inst
  }
}

# Memory clock branches. A memory clock pin loads 25 fF, as much as a dozen tree buffers,
# so no pin is hung on a tree net directly. Each memory gets a buffer beside its pins, and
# the buffers of one unit (input buffer, reorder, adaptation) hang on one unit buffer. That
# buffer is fed from the clock path of the flop nearest the unit, at the tree buffer that
# puts the pins about 80 ps ahead of the mean register leaf, so the memories' 55 ps of
# derated hold is met at FF without hold buffers on some 1,050 memory inputs. The aim is
# 20 ps above the 60 ps of the first run, because after legalization and repair the first
# run's reorder memories came out 46 ps ahead where this estimate had 60.
set memory_lead 80.0
set branch_delay 60.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set outside [ord::microns_to_dbu 4.0]

proc tap_on {path target} {
  set tap ""
  set tap_error 1e9
  foreach buffer $path {
    set error [expr {abs([rise_arrival [$buffer getName]/Y] - $target)}]
    if {$error < $tap_error} {
      set tap $buffer
      set tap_error $error
    }
  }
  return $tap
}

proc clock_buffer {name x y master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

set units [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend units [lindex [split $inst_name .] 0] [list $inst_name $pin_name]
}

set branches {}
dict for {unit pins} $units {
  set memories [dict create]
  set unit_x 0.0
  set unit_y 0.0
  foreach entry $pins {
    lassign $entry inst_name pin_name
    dict lappend memories $inst_name $pin_name
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    set unit_x [expr {$unit_x + $x / double([llength $pins])}]
    set unit_y [expr {$unit_y + $y / double([llength $pins])}]
  }

  # a buffer for each memory, just outside its pin edge
  set unit_net [odb::dbNet_create $block clknet_memory_$unit]
  $unit_net setSigType CLOCK
  dict for {inst_name pin_names} $memories {
    set memory [$block findInst $inst_name]
    set box [$memory getBBox]
    lassign [[$memory findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside / 4}]
    set buffer [clock_buffer clkbuf_[string map {. _ \\ {} [ _ ] _} $inst_name] $x $pin_y $buffer_master]
    [$buffer findITerm A] connect $unit_net
    foreach pin_name $pin_names {
      [$memory findITerm $pin_name] connect [[$buffer findITerm Y] getNet]
    }
  }

  # the unit buffer, at the pins' centre, fed from the nearest flop's clock path
  set nearest ""
  set nearest_distance 1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set path [buffer_path $nearest]
  set tap [tap_on $path [expr {$leaf_mean - $memory_lead - $branch_delay}]]
  set unit_buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$unit]
  $unit_buffer setLocation [expr {int($unit_x)}] [expr {int($unit_y)}]
  $unit_buffer setPlacementStatus PLACED
  [$unit_buffer findITerm A] connect [[$tap findITerm Y] getNet]
  [$unit_buffer findITerm Y] connect $unit_net
  lappend branches [list $unit_buffer $tap $path [lindex $pins 0]]
}
global_connect

# The branch wire is not known before it exists, and a unit buffer at the pins' centre
# can land on a memory, so the buffers are legalized first, and each tap is then moved
# once along its path by the error that the first choice left.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch unit_buffer tap path pin
  set error [expr {[rise_arrival [join $pin /]] - ($leaf_mean - $memory_lead)}]
  set moved [tap_on $path [expr {[rise_arrival [$tap getName]/Y] - $error}]]
  if {$moved ne $tap} {
    [$unit_buffer findITerm A] disconnect
    [$unit_buffer findITerm A] connect [[$moved findITerm Y] getNet]
  }
}

source [file join [file dirname [info script]] clock_branches.tcl]
split_long_clock_nets 2

estimate_parasitics -placement
set leaf_sum 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set leaf_sum [expr {$leaf_sum + [get_property $pin arrival_max_rise]}]
  }
}
set leaf_mean [expr {$leaf_sum / $leaf_count}]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "post_cts: %s/%s at %.1f ps, %.1f ps ahead of the mean register leaf" \
    $inst_name $pin_name [rise_arrival $inst_name/$pin_name] \
    [expr {$leaf_mean - [rise_arrival $inst_name/$pin_name]}]]
}
foreach tile [get_cells -filter "ref_name == dfe_tile"] {
  set arrival [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]
  puts [format "post_cts: %s/clk at %.1f ps, %.1f ps ahead of the mean register leaf" \
    [get_full_name $tile] $arrival [expr {$leaf_mean - $arrival}]]
}
puts [format "post_cts: mean register leaf of clk at %.1f ps over %d flops" $leaf_mean $leaf_count]

source [file join [file dirname [info script]] .. common post_cts.tcl]
