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
# so no pin is hung on a tree net directly. Each memory gets a buffer beside its pins, which
# drives the port clock gates in front of its clock pins, and the buffers of one unit (input
# buffer, reorder, adaptation) hang on one unit buffer. That buffer is fed from the clock
# path of the flop nearest the unit, at the tree buffer that puts the pins ahead of the mean
# register leaf, so the memories' 55 ps of derated hold is met at FF without hold buffers on
# some 1,050 memory inputs. The lead must stay within 80 ps at SS and above 40 ps at FF, so
# the aim is 75 ps. The branch takes about 60 ps through the two buffers and 25 ps more
# through the gate.
set memory_lead 75.0
set branch_delay 85.0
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
  dict lappend units [lindex [split [lindex $entry 0] .] 0] $entry
}

set branches {}
dict for {unit pins} $units {
  set memories [dict create]
  set unit_x 0.0
  set unit_y 0.0
  foreach entry $pins {
    lassign $entry inst_name pin_name net_name gate_name
    dict lappend memories $inst_name [list $pin_name $gate_name]
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    set unit_x [expr {$unit_x + $x / double([llength $pins])}]
    set unit_y [expr {$unit_y + $y / double([llength $pins])}]
  }

  # a buffer for each memory, just outside its pin edge
  set unit_net [odb::dbNet_create $block clknet_memory_$unit]
  $unit_net setSigType CLOCK
  dict for {inst_name gated_pins} $memories {
    set memory [$block findInst $inst_name]
    set box [$memory getBBox]
    lassign [[$memory findITerm [lindex $gated_pins 0 0]] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside / 4}]
    set buffer [clock_buffer clkbuf_[string map {. _ \\ {} [ _ ] _} $inst_name] $x $pin_y $buffer_master]
    [$buffer findITerm A] connect $unit_net
    # The port gates go beside the buffer, so that each memory's pins see one short branch.
    foreach gated_pin $gated_pins {
      set gate [$block findInst [lindex $gated_pin 1]]
      $gate setLocation [expr {int($x)}] [expr {int($pin_y)}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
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
  set error [expr {[rise_arrival [join [lrange $pin 0 1] /]] - ($leaf_mean - $memory_lead)}]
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

# Input port buffers as hold cells
# Each in_row bit passes its port buffer on the way to its register, and the row leaves the
# neighbour at the mean clock arrival with no minimum delay. The input delay's reference
# pin gets no credit for the clock path that it shares with the register, so the 5% derate
# on the whole insertion counts against hold (about 45 ps at SS and 30 ps at FF). Where the
# register misses hold by more than the flow's margin, its port buffer becomes the smallest
# of the kit's hold buffers that meets it, so that the bit needs no hold buffer of its own.
# The aim is 5 ps above the margin, because global route's estimate reads these paths
# faster than the placement estimate here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common clock_wires.tcl]
estimate_parasitics -placement
set swapped [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match in_row* [$bterm getName]]} {
    continue
  }
  set buffer_pins [[$bterm getNet] getITerms]
  set port_buffer [[lindex $buffer_pins 0] getInst]
  set register_pins [lsearch -all -inline -not [[[$port_buffer findITerm Y] getNet] getITerms] [$port_buffer findITerm Y]]
  if {[llength $buffer_pins] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]] \
        || [llength $register_pins] != 1 || [[[lindex $register_pins 0] getMTerm] getName] ne "D"} {
    utl::error FLW 956 "[$bterm getName] does not reach one register through one port buffer"
  }
  set register_pin [get_pins [[[lindex $register_pins 0] getInst] getName]/D]
  foreach master $::env(HOLD_CELLS) {
    if {[get_property $register_pin slack_min] >= $::env(HOLD_SLACK_MARGIN) + 5.0} {
      break
    }
    replace_cell [get_cells [$port_buffer getName]] $master
  }
  dict incr swapped [[$port_buffer getMaster] getName]
}
utl::info FLW 957 "in_row port buffers: $swapped"

source [file join [file dirname [info script]] .. common post_cts.tcl]
