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

# Late gated subtrees: the tree builder balances a gate's clock pin as a leaf, so the gate's
# own delay, about 30 ps at SS, comes on top of the leaf arrival, and it pads the paths of
# the shallow branches with chains of delay buffers (delaybuf_*). In the third release 2.0
# build the 64 next-tap gates of the adaptation ended 45 to 58 ps behind the mean leaf after
# the tree stage, and up to 70 ps at SS on the routed wires, which set the flat insertion
# (599.1 ps against 595) and skew (126.1 ps against 100). A delay buffer of the builder that
# drives a single load is taken out where the registers below it are on average more than
# 15 ps behind the mean leaf, and none of them then lands more than 35 ps ahead of it or the
# mean more than 8 ps ahead. Trials that moved the gates themselves, or fed groups of them
# from new buffers, crowded the nets above (41 loads and 120 ps of slew on one) and left
# the gates later still. The gates' own delay buffers (clkbuf_delay_*) count as the
# builder's.
proc subtree_registers {net {depth 0}} {
  set pins {}
  if {$depth > 40} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[subtree_registers [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"
              && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend pins {*}[subtree_registers [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    }
  }
  return $pins
}
set bypassed_delays 0
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set leaf_mean [mean_leaf]
  set candidates {}
  foreach buffer [$block getInsts] {
    if {![regexp {^(delaybuf_|clkbuf_delay_)} [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set output_net [[$buffer findITerm Y] getNet]
    set input_net [[$buffer findITerm A] getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL" || [llength [$output_net getITerms]] != 2} {
      continue
    }
    set pins [subtree_registers $output_net]
    if {[llength $pins] == 0} {
      continue
    }
    set sum 0.0
    set earliest 1e9
    foreach pin $pins {
      set arrival [rise_arrival $pin]
      set sum [expr {$sum + $arrival}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set late [expr {$sum / [llength $pins] - $leaf_mean}]
    set delay [expr {[rise_arrival [$buffer getName]/Y] - [rise_arrival [$buffer getName]/A]}]
    if {$late > 15.0 && $late - $delay > -8.0 && $earliest - $leaf_mean - $delay > -35.0} {
      lappend candidates [list $late $buffer $delay [llength $pins]]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  # the latest first, and no two on one path in a pass
  set touched [dict create]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late buffer delay registers
    set output_net [[$buffer findITerm Y] getNet]
    set input_net [[$buffer findITerm A] getNet]
    set path_names {}
    set net $input_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $path_names] < 40} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend path_names [$driver getName]
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set clash 0
    foreach name [concat [list [$buffer getName]] $path_names] {
      if {[dict exists $touched $name]} {
        set clash 1
      }
    }
    if {$clash} {
      continue
    }
    dict set touched [$buffer getName] 1
    foreach name $path_names {
      dict set touched $name 1
    }
    set name [$buffer getName]
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    dict set ::removed_taps $buffer 1
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr bypassed_delays
    utl::info FLW 987 [format "pass %d: %s taken out, %d registers below it %.1f ps behind the mean leaf, %.1f ps off" \
      $pass $name $registers $late $delay]
  }
}
utl::info FLW 992 "$bypassed_delays delay buffers of the tree builder taken out above late registers"

# Early gates: the tree builder balances gated branches coarsely, and the clock path repair
# speeds some of them up (the reorder's output registers came out 100 ps ahead of the mean
# leaf). Each top clock gate whose registers are more than 25 ps ahead gets delay buffers
# before its clock pin, about 18 ps each. This runs once the tree's shape is settled: in
# the tree stage's first trials it ran before the second split, which added a buffer
# under the small gates, and gates delayed then ended up to 42 ps late.
estimate_parasitics -placement
set leaf_mean [mean_leaf]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set flops [gated_flops $gated_net]
  if {[llength $flops] == 0} {
    continue
  }
  set arrival 0.0
  foreach flop $flops {
    set arrival [expr {$arrival + [rise_arrival [$flop getName]/CLK] / [llength $flops]}]
  }
  set count [expr {int(($leaf_mean - $arrival) / 18.0)}]
  if {$leaf_mean - $arrival < 25.0 || $count < 1} {
    continue
  }
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  delay_before [$gate findITerm CLK] $count $x $y [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  utl::info FLW 936 [format "%s: %d registers %.1f ps ahead of the mean leaf, %d delay buffers" \
    [$gate getName] [llength $flops] [expr {$leaf_mean - $arrival}] $count]
}

# Early leaves: a leaf net whose loads are all registers and arrive on average more than
# 30 ps ahead of the mean leaf gets delay buffers in front of its driver, about 18 ps each,
# so that it lands within 12 ps of the mean. In the third release 2.0 build the feeder's
# strobe and tap registers were clocked up to 68 ps ahead, which set the flat skew with the
# late gates and brought the tile's row_load and tap_load pins in ahead of their budgets.
# Leaves behind a gate count too: in the fourth build (trial m17 routed) the sample capture
# registers behind their gate were the earliest, 454.3 ps against the latest tile register
# at 558.5 ps, 104.2 ps of skew. The input row registers (in_row_q) keep their place.
estimate_parasitics -placement
set leaf_mean [mean_leaf]
set delayed_leaves 0
foreach driver [$block getInsts] {
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set output [$driver findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
      || ![on_clk_tree $driver]} {
    continue
  }
  set sum 0.0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match *in_row_q* [$inst getName]]} {
      set loads 0
      break
    }
    set sum [expr {$sum + [rise_arrival [$inst getName]/CLK]}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set early [expr {$leaf_mean - $sum / $loads}]
  if {$early <= 30.0} {
    continue
  }
  set count [expr {int(($early - 12.0) / 18.0 + 0.5)}]
  lassign [$driver getLocation] x y
  delay_before [$driver findITerm A] $count $x $y [$driver getName]
  incr delayed_leaves
  utl::info FLW 990 [format "%s: %d registers %.1f ps ahead of the mean leaf, %d delay buffers" \
    [$driver getName] $loads $early $count]
}
utl::info FLW 991 "$delayed_leaves early leaf nets delayed"

# Memory lead, on the tree as it now stands. A branch whose pins are late takes as its tap
# the tree buffer within 60 um of its memory buffer whose output is earlier by the error,
# or within 150 um where none within 60 um is nearer the aim (the third release 2.0 build
# left two input buffer branches 35 ps late after six passes for want of one), and one
# whose pins are early by more than half a delay buffer gets delay buffers in front of its
# memory buffer, about 18 ps each. Only a buffer that reaches the clk port through buffers
# alone can be a tap (ungated_clk_buffer), so that no memory clock passes a register bank's
# gate. The last pass only measures.
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK" && ![regexp {^clkbuf_(u_|delay_)} [$inst getName]]
      && [ungated_clk_buffer $inst]} {
    lappend tree_buffers $inst
  }
}
set memory_passes 10
for {set pass 1} {$pass <= $memory_passes} {incr pass} {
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
    # the buffer's driver now: its tap, or the last delay buffer in front of it
    set input_net [[$buffer findITerm A] getNet]
    set driver $tap
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set own_delay [string match "clkbuf_delay_*_[$buffer getName]_*" [$driver getName]]
    if {$pass == $memory_passes} {
      # measured only
    } elseif {$late > 9.0 && $own_delay} {
      # late behind delay buffers of its own: those nearest the buffer go, about 18 ps each
      set count [expr {max(1, int(($late + 9.0) / 18.0))}]
      while {$count > 0 && [string match "clkbuf_delay_*_[$buffer getName]_*" [$driver getName]]} {
        set upper [[$driver findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        remove_unloaded $input_net
        set input_net $upper
        set driver ""
        foreach iterm [$upper getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        incr count -1
      }
      set changed 1
    } elseif {$late > 9.0} {
      # late on its tap: a tap that is earlier by the error and up to 30 ps more, nearest
      # to 10 ps more, within 60 um or else 150 um, so that delay buffers can then close it
      lassign [$buffer getLocation] x y
      set now [rise_arrival [$driver getName]/Y]
      set aim [expr {$now - $late - 10.0}]
      set best ""
      set best_error 1e9
      foreach reach [list [ord::microns_to_dbu 60.0] [ord::microns_to_dbu 150.0]] {
        foreach candidate $tree_buffers {
          if {[dict exists $::removed_taps $candidate] || $candidate eq $buffer || $candidate eq $driver} {
            continue
          }
          lassign [$candidate getLocation] candidate_x candidate_y
          if {abs($candidate_x - $x) + abs($candidate_y - $y) > $reach} {
            continue
          }
          set arrival [rise_arrival [$candidate getName]/Y]
          if {$arrival > $now - $late + 9.0 || $arrival < $now - $late - 30.0} {
            continue
          }
          set error [expr {abs($arrival - $aim)}]
          if {$error < $best_error} {
            set best $candidate
            set best_error $error
          }
        }
        if {$best ne ""} {
          break
        }
      }
      if {$best ne ""} {
        set tap $best
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        remove_unloaded $input_net
        set changed 1
      }
    } elseif {$late < -9.0} {
      # Rounded down by a quarter buffer: the buffers also take the branch's wire. They
      # stand evenly along the way from the branch's driver to the memory buffer, so that
      # each drives a part of the wire. On the ninth release 2.0 build, with all of them
      # beside the memory buffer, the input buffer's first memory hung on a tap 105 um away:
      # the routed wire read 119.7 ps of slew at SS and left the memory pins 39.3 ps ahead
      # of the mean register leaf at SS and 4.9 ps at FF, against 62.9 ps at SS on the
      # placement estimate here.
      set count [expr {max(1, int(-$late / 18.0 + 0.25))}]
      lassign [$buffer getLocation] x y
      lassign [$driver getLocation] from_x from_y
      set input [$buffer findITerm A]
      for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 1.0) / ($count + 1.0)}]
        delay_before $input 1 [expr {$from_x + $share * ($x - $from_x)}] \
          [expr {$from_y + $share * ($y - $from_y)}] [$buffer getName]_${pass}_$index
      }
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
# faster than the placement estimate here. A hold buffer that would take the register's
# edge past 290 ps is not used, since the D pin allows 320 ps and routed wires read
# longer. Such a bit keeps the last buffer within the edge and gets a hold buffer later.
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
  set kept [[$port_buffer getMaster] getName]
  foreach master $::env(HOLD_CELLS) {
    if {[get_property $register_pin slack_min] >= $::env(HOLD_SLACK_MARGIN) + 5.0} {
      break
    }
    replace_cell [get_cells [$port_buffer getName]] $master
    if {[get_property $register_pin slew_max] > 290.0} {
      replace_cell [get_cells [$port_buffer getName]] $kept
      break
    }
    set kept $master
  }
  dict incr swapped [[$port_buffer getMaster] getName]
}
utl::info FLW 957 "in_row port buffers: $swapped"
