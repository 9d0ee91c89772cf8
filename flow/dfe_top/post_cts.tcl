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
# drives the port clock gates in front of its clock pins, and the buffer is fed from the clock
# path of the register nearest to it, so that its wire stays short. The memory pins must
# lead the mean register leaf by at most 80 ps at SS and at least 40 ps at FF, so that the
# memories' 55 ps of derated hold is met at FF without hold buffers on some 1,050 memory
# inputs. The aim is 70 ps at SS. The tap is first chosen for about 60 ps through the buffer
# and the gate, and is tuned on the measured pins once the rest of the tree stands.
set memory_lead 70.0
set branch_delay 60.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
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

set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name gate_name
  dict lappend memories $inst_name [list $pin_name $gate_name]
}

set branches {}
dict for {inst_name gated_pins} $memories {
  set memory [$block findInst $inst_name]
  set box [$memory getBBox]
  lassign [[$memory findITerm [lindex $gated_pins 0 0]] getAvgXY] found pin_x pin_y
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside / 4}]
  set buffer [clock_buffer clkbuf_[string map {. _ \\ {} [ _ ] _} $inst_name] $x $pin_y $buffer_master]

  # The port gates go beside the buffer, so that each memory's pins see one short branch.
  # Synthesis maps every gate onto ICGx2, which leaves about 146 ps of edge at a memory
  # clock pin at SS, so the memory gates take the x5 gate.
  set pins {}
  foreach gated_pin $gated_pins {
    set gate [$block findInst [lindex $gated_pin 1]]
    $gate swapMaster $gate_master
    $gate setLocation [expr {int($x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
    lappend pins $inst_name/[lindex $gated_pin 0]
  }

  set nearest ""
  set nearest_distance 1e12
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set path [buffer_path $nearest]
  set tap [tap_on $path [expr {$leaf_mean - $memory_lead - $branch_delay}]]
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  lappend branches [list $buffer $tap $path $pins]
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source [file join [file dirname [info script]] clock_branches.tcl]
split_long_clock_nets 2

# Memory lead, on the tree as it now stands. A branch whose pins are late takes as its tap
# the tree buffer within 60 um of its memory buffer whose output is earlier by the error,
# and one whose pins are early by more than half a delay buffer gets delay buffers in front
# of its memory buffer, about 18 ps each.
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree_buffers $inst
  }
}
set reach [ord::microns_to_dbu 60.0]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[mean_leaf] - $memory_lead}]
  set changed 0
  set tuned {}
  foreach branch $branches {
    lassign $branch buffer tap path pins
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [rise_arrival $pin]}]
    }
    set late [expr {$sum / [llength $pins] - $target}]
    if {$late > 9.0} {
      lassign [$buffer getLocation] x y
      set aim [expr {[rise_arrival [$tap getName]/Y] - $late}]
      set best $tap
      set best_error [expr {abs([rise_arrival [$tap getName]/Y] - $aim)}]
      foreach candidate $tree_buffers {
        lassign [$candidate getLocation] candidate_x candidate_y
        if {abs($candidate_x - $x) + abs($candidate_y - $y) > $reach || $candidate eq $buffer} {
          continue
        }
        set error [expr {abs([rise_arrival [$candidate getName]/Y] - $aim)}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best ne $tap} {
        set tap $best
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        set changed 1
      }
    } elseif {$late < -9.0} {
      set count [expr {int((-$late + 9.0) / 18.0)}]
      lassign [$buffer getLocation] x y
      delay_before [$buffer findITerm A] $count $x $y [$buffer getName]_$pass
      set changed 1
    }
    utl::info FLW 985 [format "%s pass %d: memory pins %.1f ps late against the aim" \
      [$buffer getName] $pass $late]
    lappend tuned [list $buffer $tap $path $pins]
  }
  set branches $tuned
  if {!$changed} {
    break
  }
}
detailed_placement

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
