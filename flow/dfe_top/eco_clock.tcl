# Clock slew repair on the routed top, timed on its extracted parasitics, ahead of eco.tcl
# (make top-eco ECO_CLOCK=1)
#
# The tree builder and the split by location (clock_split.tcl) bound a clock net's span,
# but not the way that its wire must take. In the build at 5d8a63f one level-4 buffer east
# of the history memory drove nine leaf buffers over 58.4 um, six of them west of the
# memory. M4 is blocked over the memory and M6 above it is crowded by the grid and the
# spine's buses, so the route went 33 um south and back (about 130 um of wire, 22 fF,
# 3.1 kOhm), and the six far leaf inputs saw up to 136.1 ps at SS against the 100 ps clock
# path limit. The slew was 134.3 ps at FF too, so it comes from the wire, not the driver.
#
# Every clock tree pin whose slew at SS on the extracted wires is over the limit less a
# 10 ps margin gets a repeater: a copy of its net's driver at the centre of the failing
# loads, which then drives them. The long wire then carries one input pin instead of
# several, and the failing loads get a short net.
#
# Register clock pins have a tighter limit: sign-off's clocks check holds them to 60 ps at
# TT. On the fifth release 2.0 build (make signoff of 26414b3) one gated leaf of the
# adaptation's capture unit, a BUFx12f beside its gate that drove ten registers 24 um west
# and 10 um south on M1 to M3, gave 62.2 ps at TT, 65.4 at SS and 62.0 at FF there: the edge
# came from the wire, and a stronger or faster driver took it only to 61.0 ps. The session
# has no TT view, and on such wire-bound leaves SS reads the highest of the three corners, so
# a register clock pin over 55 ps at SS counts as failing. Its net's driver is cloned: the
# copy takes the failing registers and every load nearer to them than to the driver, stands
# at their centre and hangs on the driver's own input net, so that they keep the same number
# of stages and about the same arrival.
#
# Only the new cells are legalized, only the changed nets are routed again, and the result
# is extracted, so that the second session (eco.tcl) times its slew and hold repair on the
# changed clock.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the SDC's clock path limit (set_max_transition -clock_path 100) less the margin, and the
# register clock pin limit of sign-off at TT (60 ps) less a margin, judged at SS
set clock_slew_target 90.0
set register_slew_target 55.0
proc is_register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

set block [ord::get_db_block]
proc signature {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# Clock tree pins (by the timer's clock network) that are inputs, with their worst edge
proc clock_input_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin] \
          || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend slews [list $pin [tcl::mathfunc::max [get_property $pin slew_max_rise] \
      [get_property $pin slew_max_fall]]]
  }
  return $slews
}

# load pins over the target, by net; only nets that a buffer drives can be repeated. A net
# with a failing tree pin gets a repeater; one with failing register pins alone a clone.
set failing [dict create]
set cloned [dict create]
set worst 0.0
set worst_register 0.0
foreach entry [clock_input_slews] {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set register [is_register_clock_pin $iterm]
  if {$register} {
    set worst_register [expr {max($worst_register, $slew)}]
  } else {
    set worst [expr {max($worst, $slew)}]
  }
  if {$slew <= ($register ? $register_slew_target : $clock_slew_target)} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" \
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 968 [format "clock slew: %s %.1f ps, not driven by a buffer, left as it is" \
      [get_full_name $pin] $slew]
    continue
  }
  dict lappend failing [$net getName] $iterm
  if {!$register} {
    dict set cloned [$net getName] 0
  } elseif {![dict exists $cloned [$net getName]]} {
    dict set cloned [$net getName] 1
  }
  utl::info FLW 960 [format "clock slew: %s %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
utl::info FLW 961 [format "clock slew: worst %.1f ps at tree pins (over %.0f ps fails) and %.1f ps at register\
  clock pins (over %.0f ps fails) on the extracted wires, %d nets failing" \
  $worst $clock_slew_target $worst_register $register_slew_target [dict size $failing]]

# The tree builder's dummy loads (clkload*, an inverter or buffer whose output drives
# nothing) are not loads of a leaf.
proc dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![string match clkload* [$inst getName]] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

# The repeaters and clones for the failing nets: each takes its loads (a clone also every load
# nearer to them than to the driver) at their centre. Returns, for each, the new cell, its
# net, the net it relieves, the loads it took, the net it hangs on and its kind.
proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}
proc slew_repair {} {
  set block [ord::get_db_block]
  set repairs {}
  set count 0
  dict for {net_name iterms} $::failing {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    if {[dict get $::cloned $net_name]} {
      lassign [centre $iterms] centre_x centre_y
      lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dummy_load $iterm] || $iterm in $iterms} {
          continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $centre_x) + abs($load_y - $centre_y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
          lappend iterms $iterm
        }
      }
    }
    lassign [centre $iterms] x y
    set name eco_clkbuf_$count
    set repeater [odb::dbInst_create $block [$driver getMaster] $name]
    if {$repeater eq "NULL"} {
      utl::error FLW 962 "clock slew: cannot create $name"
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set repeated_net [odb::dbNet_create $block eco_clknet_$count]
    $repeated_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $repeated_net
    }
    # a clone hangs on the driver's input net, a repeater on the driver's output
    if {[dict get $::cloned $net_name]} {
      set source [[$driver findITerm A] getNet]
      set kind "a clone of [$driver getName]"
    } else {
      set source $net
      set kind "a repeater"
    }
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $repeated_net
    lappend repairs [list $repeater $repeated_net $net $iterms $source $kind]
    incr count
  }
  return $repairs
}

# What the repairs move. A repeater or clone also unloads the net that it relieves, and so
# moves every other clock below that net: on the eleventh release 2.0 build the repeater on
# the root's feeder net (three loads at 126.7 ps) took the feeder's stage and the next from
# 92.1 to 69.4 ps at SS, so that the registers below its other loads came 20 to 25 ps earlier
# and u_adapt.g_next_tap[27] ended 42.2 ps ahead of the mean, where the session had read it
# 20.2 ps ahead and left it. The extracted wires of a changed net are lost in the timer, so
# the shift is read on placement estimates: every clock pin's arrival with the repairs less
# its arrival without them, in the same estimate, at SS and FF. The session adds it to each
# extracted arrival that it reads until its own changes are extracted.
set late_derate 1.05
set early_derate 0.95
set shift_late [dict create]
set shift_early [dict create]
# the timer's clock pins, keyed by name without escapes
proc pin_key {name} {
  return [string map {\\ ""} $name]
}
proc clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc raw_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    dict set arrivals [pin_key [get_full_name $pin]] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
if {[dict size $failing] > 0} {
  set shift_pins [clock_pins]
  set probe_before [raw_arrivals $shift_pins]
  estimate_parasitics -placement
  set without [raw_arrivals $shift_pins]
  set repairs [slew_repair]
  estimate_parasitics -placement
  set with [raw_arrivals $shift_pins]
  foreach repair [lreverse $repairs] {
    lassign $repair repeater repeated_net net iterms
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$repeater findITerm A] disconnect
    [$repeater findITerm Y] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeated_net
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  # the extracted arrivals must come back exactly after the trial
  set probe_again [raw_arrivals $shift_pins]
  dict for {name pair} $probe_before {
    foreach side {0 1} {
      if {abs([lindex [dict get $probe_again $name] $side] - [lindex $pair $side]) > 0.05} {
        utl::error FLW 1033 "repair shift: $name reads [dict get $probe_again $name] after the trial against $pair"
      }
    }
  }
  set most_late 0.0
  set least_late 0.0
  dict for {name pair} $with {
    lassign $pair late early
    lassign [dict get $without $name] late_was early_was
    if {![string is double -strict $late] || ![string is double -strict $late_was] || abs($late) > 1e20 || abs($late_was) > 1e20} {
      continue
    }
    dict set shift_late $name [expr {$late - $late_was}]
    dict set shift_early $name [expr {$early - $early_was}]
    set most_late [expr {max($most_late, $late - $late_was)}]
    set least_late [expr {min($least_late, $late - $late_was)}]
  }
  utl::info FLW 1034 [format "repair shift: %d clock pins read %.1f to %+.1f ps at SS on placement estimates with the repairs" \
    [dict size $shift_late] [expr {$least_late / $late_derate}] [expr {$most_late / $late_derate}]]
}

# Memory leads and early registers on the extracted wires. The tree stage tunes both on
# placement estimates, and the routed wires moved them: on the fourth release 2.0 build
# (trial m17 routed) four memory clock pins led the mean register leaf by 84 to 86 ps at SS
# (at most 80) and six by 36 to 38 ps at FF (at least 40), and the sample capture registers
# behind their gate were clocked 104.2 ps ahead of the latest tile register (skew at most
# 100). With both corners loaded the timer's late arrivals are the slow corner's with the
# late derate (1.05) and its early arrivals the fast corner's with the early derate (0.95),
# so each lead is divided by its derate, as the flat check reads it without derates.
source [file join [file dirname [info script]] clock_procs.tcl]
set ::removed_taps [dict create]
proc clock_arrival {pin_name side} {
  set arrival [get_property [get_pins $pin_name] [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    utl::error FLW 994 "no clock arrival at $pin_name"
  }
  # the slew repairs' shift until the session's own changes are extracted
  set shifts [expr {$side eq "late" ? $::shift_late : $::shift_early}]
  set key [pin_key $pin_name]
  if {[dict exists $shifts $key]} {
    set arrival [expr {$arrival + [dict get $shifts $key]}]
  }
  return $arrival
}
proc late_arrival {pin_name} {
  return [clock_arrival $pin_name late]
}
set derate $late_derate
set late_sum 0.0
set early_sum 0.0
set leaf_count 0
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set late [clock_arrival [get_full_name $pin] late]
    set late_sum [expr {$late_sum + $late}]
    set early_sum [expr {$early_sum + [clock_arrival [get_full_name $pin] early]}]
    lappend register_arrivals [list [get_full_name $pin] $late]
    incr leaf_count
  }
}
if {$leaf_count == 0} {
  utl::error FLW 997 "no scan register on clk"
}
set leaf_mean [expr {$late_sum / $leaf_count}]
set leaf_mean_early [expr {$early_sum / $leaf_count}]
utl::info FLW 998 [format "clock leaves: %d registers, mean %.1f ps at SS and %.1f ps at FF, without derates" \
  $leaf_count [expr {$leaf_mean / $late_derate}] [expr {$leaf_mean_early / $early_derate}]]
foreach entry [lrange [lsort -real -index 1 $register_arrivals] 0 4] {
  lassign $entry name late
  utl::info FLW 999 [format "clock leaves: early register %s %.1f ps ahead of the mean at SS" $name \
    [expr {($leaf_mean - $late) / $late_derate}]]
}
set delay_step 18.0

# Memory branches: the buffer beside each memory (clkbuf_u_*) drives its port gates. The
# flat check wants each memory clock pin at most 80 ps ahead of the mean register leaf at SS
# and at least 40 ps ahead at FF. The two corners do not move together: on the fifth
# release 2.0 build the input buffer branches kept only 0.56 to 0.61 of their SS lead at FF
# and the reorder branches 0.70 to 0.78, so an input buffer memory met both only between
# about 70 and 80 ps at SS, a window narrower than one delay buffer (18 ps at SS).
#
# The session's FF lead reads below the flat check's on the same database: on the fifth
# build's ECO database by 2.6 to 3.6 ps on the reorder branches and 4.7 to 5.9 ps on the
# others (the flat check reads each corner alone, without the tiles' views), while the SS
# leads agree to 0.1 ps. On the tenth build's ECO database the gap was only 1.4 ps on
# reorder memory 0 (36.8 ps in the session, 38.2 in the flat check). The session therefore
# holds a branch to at most 77.5 ps at SS and at least 39 ps at FF in its own reading.
#
# A branch outside them takes the candidate with the widest margin to both:
#   - the memory buffer and its own delay buffer (clkbuf_delay_*) each in SLVT, LVT or RVT,
#     read in the timer (a flavour of the same footprint keeps the wires and parasitics);
#   - the own delay buffer removed where it stands within 10 um of the memory buffer, or one
#     or two BUFx12f delay buffers (any flavour) added
#     ahead of the memory buffer. These change connections, and the timer drops the
#     extracted parasitics of a net whose pins change, so they are not tried: each stage
#     counts as the delay from an own delay buffer's input to the memory buffer's input, read
#     with that buffer in each flavour (the branch's own, or the first branch's that has one).
set lead_most 77.5
set lead_least 39.0
proc branch_pins {buffer} {
  set pins {}
  foreach gate_pin [[[$buffer findITerm Y] getNet] getITerms] {
    set gate [$gate_pin getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return $pins
}
# the branch's highest lead at SS and lowest at FF, in ps without derates
proc branch_leads {pins} {
  set slow -1e9
  set fast 1e9
  foreach pin $pins {
    set slow [expr {max($slow, ($::leaf_mean - [clock_arrival $pin late]) / $::late_derate)}]
    set fast [expr {min($fast, ($::leaf_mean_early - [clock_arrival $pin early]) / $::early_derate)}]
  }
  return [list $slow $fast]
}
proc lead_margin {leads} {
  lassign $leads slow fast
  return [expr {min($::lead_most - $slow, $fast - $::lead_least)}]
}
proc flavour {master_name vt} {
  return [regsub {_(L|R|SL)$} $master_name _$vt]
}
proc flavour_of {inst} {
  regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}
proc swap_flavour {inst vt} {
  $inst swapMaster [[ord::get_db] findMaster [flavour [[$inst getMaster] getName] $vt]]
}
# the own delay buffer that drives the memory buffer alone, or NULL
proc own_delay {buffer} {
  set net [[$buffer findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match "clkbuf_delay_*_[$buffer getName]_*" [[$driver getInst] getName]]
      && [llength [$net getITerms]] == 2} {
    return [$driver getInst]
  }
  return NULL
}
# a delay stage at SS and FF in ps without derates: from the delay buffer's input to the
# memory buffer's input, for each flavour of the delay buffer
proc stage_delays {delay buffer} {
  set stages [dict create]
  set was [flavour_of $delay]
  set input "[$delay getName]/A"
  set output "[$buffer getName]/A"
  foreach vt {SL L R} {
    swap_flavour $delay $vt
    dict set stages $vt [list \
      [expr {([clock_arrival $output late] - [clock_arrival $input late]) / $::late_derate}] \
      [expr {([clock_arrival $output early] - [clock_arrival $input early]) / $::early_derate}]]
  }
  swap_flavour $delay $was
  return $stages
}
set reference_stages {}
foreach buffer [$block getInsts] {
  if {[regexp {^clkbuf_u_} [$buffer getName]] && [own_delay $buffer] ne "NULL"} {
    set reference_stages [stage_delays [own_delay $buffer] $buffer]
    utl::info FLW 1004 "memory lead: a delay stage reads [join [lmap {vt pair} $reference_stages {format "%s %.1f/%.1f" $vt {*}$pair}] ", "] ps at SS/FF"
    break
  }
}
set lead_changes {}
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_u_} [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pins [branch_pins $buffer]
  if {[llength $pins] == 0} {
    continue
  }
  set leads [branch_leads $pins]
  set margin [lead_margin $leads]
  if {$margin >= 0.0} {
    utl::info FLW 995 [format "memory lead: %s %.1f ps at SS and %.1f at FF, kept" [$buffer getName] {*}$leads]
    continue
  }
  set delay [own_delay $buffer]
  set buffer_was [flavour_of $buffer]
  set delay_was [expr {$delay eq "NULL" ? "-" : [flavour_of $delay]}]
  set stages [expr {$delay eq "NULL" ? $reference_stages : [stage_delays $delay $buffer]}]
  # An own delay buffer is removed only where it stands beside the memory buffer. The tree
  # stage stands a branch's delay buffers along the way to the memory buffer, and removing
  # one there joins two wires into one, whose delay is more than the two stages read.
  set removable 0
  if {$delay ne "NULL"} {
    lassign [$delay getLocation] delay_x delay_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set removable [expr {abs($delay_x - $buffer_x) + abs($delay_y - $buffer_y) <= [ord::microns_to_dbu 10.0]}]
  }
  # candidate: {buffer_vt delay_vt added added_vt} with delay_vt "-" (none) or "removed"
  set best [list $buffer_was $delay_was 0 L]
  set best_leads $leads
  set best_margin $margin
  set best_cost 0
  foreach vt {SL L R} {
    swap_flavour $buffer $vt
    foreach delay_vt [expr {$delay eq "NULL" ? {-} : ($removable ? {SL L R removed} : {SL L R})}] {
      if {$delay_vt in {SL L R}} {
        swap_flavour $delay $delay_vt
      } elseif {$delay_vt eq "removed"} {
        swap_flavour $delay $delay_was
      }
      set read [branch_leads $pins]
      if {$delay_vt eq "removed"} {
        lassign [dict get $stages $delay_was] slow fast
        set read [list [expr {[lindex $read 0] + $slow}] [expr {[lindex $read 1] + $fast}]]
      }
      foreach added {0 1 2} {
        if {$added && ([llength $stages] == 0 || $delay_vt eq "removed")} {
          continue
        }
        foreach added_vt [expr {$added ? {SL L R} : {L}}] {
          set trial $read
          if {$added} {
            lassign [dict get $stages $added_vt] slow fast
            set trial [list [expr {[lindex $read 0] - $added * $slow}] [expr {[lindex $read 1] - $added * $fast}]]
          }
          set cost [expr {($vt ne $buffer_was) + ($delay_vt ne $delay_was) + 2 * $added}]
          set trial_margin [lead_margin $trial]
          # a change must gain at least 1 ps of margin, and a costlier one 1 ps more
          if {$trial_margin > $best_margin + 1.0 || ($trial_margin > $best_margin && $cost <= $best_cost)} {
            set best [list $vt $delay_vt $added $added_vt]
            set best_leads $trial
            set best_margin $trial_margin
            set best_cost $cost
          }
        }
      }
    }
  }
  swap_flavour $buffer $buffer_was
  if {$delay ne "NULL"} {
    swap_flavour $delay $delay_was
  }
  set again [branch_leads $pins]
  if {abs([lindex $again 0] - [lindex $leads 0]) > 0.05 || abs([lindex $again 1] - [lindex $leads 1]) > 0.05} {
    utl::error FLW 1000 [format "memory lead: %s reads %.1f/%.1f ps after its trials against %.1f/%.1f before" \
      [$buffer getName] {*}$again {*}$leads]
  }
  lappend lead_changes [list $buffer $delay $best $leads $best_leads]
}

# The window of register clocks. The flat check bounds the skew across tiles and top to
# 100 ps. The session holds every register of the top at most 20 ps ahead of the mean at SS
# and every register of the top and the tiles at most 62 ps after it, which leaves 18 ps for
# what its estimates miss and the later sessions' changes: on the eleventh release 2.0 build
# the repair shift read on placement estimates was 12.6 ps where the extracted wires gave
# 22.7 ps. On the tenth build, with only registers more than 40 ps ahead delayed, the flat
# check read 124.5 ps: the top's registers from 452.3 ps (38.7 ps ahead of its mean) to
# 561.7 ps, and u_tile1's latest at 576.8 ps.
#
# Early registers: a leaf net whose registers are all early on average gets delay buffers
# ahead of its driver; one on which only some are early gets a tap beside them that takes
# them off the leaf. The tree builder's dummy loads (clkload*, an inverter or buffer whose
# output drives nothing) do not count as loads: on the fifth build the earliest register,
# sample_data[88], was left 56 ps early because its leaf also drove such a load. Input row
# registers (in_row_q) keep their lead over the mean, but one more than 40 ps ahead of the
# input row registers' own mean gets a tap as well, since sign-off holds the port registers
# within 50 ps of their mean (port skew), and so does one more than the early limit ahead of
# the mean.
set early_limit 20.0
set row_limit 40.0
set late_limit 62.0
set row_sum 0.0
set row_count 0
foreach entry $register_arrivals {
  lassign $entry name late
  if {[string match *in_row_q* $name]} {
    set row_sum [expr {$row_sum + $late}]
    incr row_count
  }
}
if {$row_count == 0} {
  utl::error FLW 1015 "no input row register on clk"
}
set row_mean [expr {$row_sum / $row_count}]
utl::info FLW 1016 [format "clock leaves: %d input row registers, mean %.1f ps at SS, %.1f ps after the mean" \
  $row_count [expr {$row_mean / $late_derate}] [expr {($row_mean - $leaf_mean) / $late_derate}]]
# A bank's clock gate counts as a load that stands for the registers behind it, at their
# mean arrival: on the eleventh release 2.0 build the earliest register, u_adapt.g_next_tap[27]
# (42.2 ps ahead of the mean after the session), stood behind its gate on a leaf of five gates
# and no register, which the rule above, counting registers alone, passed by.
proc gate_clock_pin {iterm} {
  return [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
set gate_cones [dict create]
proc gate_registers {gate} {
  if {[dict exists $::gate_cones [$gate getName]]} {
    return [dict get $::gate_cones [$gate getName]]
  }
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dummy_load $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        } elseif {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  dict set ::gate_cones [$gate getName] $registers
  return $registers
}
# a load's register arrival: its own, or for a clock gate the mean of the registers behind it
proc load_arrival {iterm} {
  set inst [$iterm getInst]
  if {![gate_clock_pin $iterm]} {
    return [late_arrival [$inst getName]/CLK]
  }
  set sum 0.0
  set registers [gate_registers $inst]
  foreach register $registers {
    set sum [expr {$sum + [late_arrival [$register getName]/CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}
set leaf_changes {}
set tap_changes {}
foreach driver [$block getInsts] {
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set output [$driver findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sum 0.0
  set loads 0
  set others 0
  set early_pins {}
  set row_pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] || [dummy_load $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[gate_clock_pin $iterm] && [llength [gate_registers $inst]] > 0} {
      set arrival [load_arrival $iterm]
      set sum [expr {$sum + $arrival}]
      incr loads
      if {($leaf_mean - $arrival) / $derate > $early_limit} {
        lappend early_pins $iterm
      }
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      incr others
      continue
    }
    if {[string match *in_row_q* [$inst getName]]} {
      set arrival [late_arrival [$inst getName]/CLK]
      if {($row_mean - $arrival) / $derate > $row_limit || ($leaf_mean - $arrival) / $derate > $early_limit} {
        lappend row_pins $iterm
      }
      incr others
      continue
    }
    set arrival [late_arrival [$inst getName]/CLK]
    set sum [expr {$sum + $arrival}]
    incr loads
    if {($leaf_mean - $arrival) / $derate > $early_limit} {
      lappend early_pins $iterm
    }
  }
  if {([llength $row_pins] == 0 && $loads == 0) || ![on_clk_tree $driver]} {
    continue
  }
  if {[llength $row_pins] > 0} {
    # the tap's delay counts from the mean that the registers are furthest ahead of
    set row_lead 0.0
    set mean_lead 0.0
    foreach pin $row_pins {
      set arrival [late_arrival [[$pin getInst] getName]/CLK]
      set row_lead [expr {$row_lead + ($row_mean - $arrival) / $derate - $row_limit}]
      set mean_lead [expr {$mean_lead + ($leaf_mean - $arrival) / $derate - $early_limit}]
    }
    if {$row_lead >= $mean_lead} {
      lappend tap_changes [list $driver $row_pins $row_mean "the input row registers' mean"]
    } else {
      lappend tap_changes [list $driver $row_pins $leaf_mean "the mean"]
    }
  }
  if {$loads == 0} {
    continue
  }
  set early [expr {($leaf_mean - $sum / $loads) / $derate}]
  if {$others == 0 && $early > $early_limit && int(($early - 12.0) / $delay_step + 0.5) > 0} {
    lappend leaf_changes [list $driver [expr {int(($early - 12.0) / $delay_step + 0.5)}] $early $loads]
  } elseif {[llength $early_pins] > 0} {
    lappend tap_changes [list $driver $early_pins $leaf_mean "the mean"]
  }
}

# Late tiles. The session times a tile through its views, which hold no register, so a
# tile's latest register counts as its clock pin's arrival plus the tile's own latest
# latency: in the flat check of the tenth release 2.0 build every tile's latest register
# came 220.7 ps after its root gate's clock pin at SS. The tree stage balanced the tile pins
# on placement estimates by delay buffers ahead of each pin buffer (clkbuf_delay_*_clkbuf_pin_*),
# and on the tenth build the routed tiles' latest registers then lay 52.6 to 85.8 ps after the
# top's mean. Such buffers stand beside their pin buffer, so one removed takes its own stage
# delay, read in the timer, and leaves no longer wire. A tile more than 3 ps over the late
# limit loses the buffers nearest its pin buffer, one at a time, until its estimate is 3 ps
# under it. What the estimate misses is trimmed by flavours once the changes are extracted.
set tile_latest 221.0
set tile_changes {}
proc tile_lag {tile} {
  return [expr {([late_arrival [$tile getName]/clk] - $::leaf_mean) / $::derate + $::tile_latest}]
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "dfe_tile"} {
    continue
  }
  set lag [tile_lag $tile]
  set pin_buffer [$block findInst clkbuf_pin_[$tile getName]]
  if {$pin_buffer eq "NULL"} {
    utl::error FLW 1025 "late tiles: no pin buffer clkbuf_pin_[$tile getName]"
  }
  # the pin buffer's own delay buffers, nearest first, with their stage delays
  set removed {}
  set estimate $lag
  set next $pin_buffer
  while {$estimate > $late_limit - 3.0} {
    set net [[$next findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || ![string match "clkbuf_delay_*_[$pin_buffer getName]" [[$driver getInst] getName]]} {
      break
    }
    set delay [$driver getInst]
    set stage [expr {([late_arrival [$next getName]/A] - [late_arrival [$delay getName]/A]) / $derate}]
    lappend removed $delay
    set estimate [expr {$estimate - $stage}]
    set next $delay
  }
  utl::info FLW 1026 [format "late tiles: %s latest register about %.1f ps after the mean at SS, %d delay buffers removed, about %.1f" \
    [$tile getName] $lag [llength $removed] $estimate]
  if {[llength $removed] > 0} {
    lappend tile_changes [list $tile $pin_buffer $removed $lag $estimate]
  }
}

# Memory chains. A branch that no candidate above brings inside the lead limits hangs on a
# chain of BUFx12f of its own from a tap higher up the tree. A wire's delay is the same at
# SS and FF, and a buffer's falls to 0.52 to 0.61 of it at FF, so the more of a memory's
# clock path runs in its own short buffer stages and the less in the tree's long wires, the
# more of its SS lead it keeps at FF. The chain's buffers stand evenly along the way from
# the tap to the memory buffer, at most 30 um apart and at most 20 of them, in LVT. A stage
# is counted as a + b * length, fitted to the clock tree's own single-load buffer stages
# (each read in LVT) on the extracted wires. On the tenth release 2.0 build the chains were
# built in RVT, whose delay falls furthest at FF (0.52 of SS against 0.61 for SLVT), and the
# extracted chains then read up to 27.6 ps more lead at SS than their estimate, which no
# flavour could take back, since RVT is the slowest. A chain in the middle flavour can be
# tuned either way once it is extracted.
set chain_spacing 30.0
set chain_most 20
set chain_samples {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_delay_|delaybuf_)} $name] || ![string match BUFx12f_* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]] > 0} {
    continue
  }
  set next ""
  foreach iterm [$out getITerms] {
    if {![$iterm isOutputSignal]} {
      set next $iterm
    }
  }
  if {![string match BUFx12f_* [[[$next getInst] getMaster] getName]] || [[$next getMTerm] getName] ne "A"} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [[$next getInst] getLocation] x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set was [flavour_of $inst]
  swap_flavour $inst L
  set input "[$inst getName]/A"
  set output "[[$next getInst] getName]/A"
  lappend chain_samples [list $length \
    [expr {([clock_arrival $output late] - [clock_arrival $input late]) / $late_derate}] \
    [expr {([clock_arrival $output early] - [clock_arrival $input early]) / $early_derate}]]
  swap_flavour $inst $was
}
proc linear_fit {points index} {
  set n [llength $points]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach point $points {
    set x [lindex $point 0]
    set y [lindex $point $index]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
  return [list [expr {($sy - $slope * $sx) / $n}] $slope]
}
set chain_plans [dict create]
set lengths [lmap sample $chain_samples {lindex $sample 0}]
if {[llength $chain_samples] < 4 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] < 10.0} {
  utl::warn FLW 1017 "memory chain: [llength $chain_samples] stages to fit, too few or too alike; no chain is planned"
} else {
  lassign [linear_fit $chain_samples 1] slow_a slow_b
  lassign [linear_fit $chain_samples 2] fast_a fast_b
  utl::info FLW 1018 [format "memory chain: a stage reads %.1f + %.3f ps/um at SS and %.1f + %.3f ps/um at FF (%d stages of %.1f to %.1f um)" \
    $slow_a $slow_b $fast_a $fast_b [llength $chain_samples] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
  set taps {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK" || [regexp {^(clkbuf_u_|clkbuf_delay_|clkbuf_port_|eco_)} [$inst getName]]
        || ![ungated_clk_buffer $inst]} {
      continue
    }
    set pin "[$inst getName]/Y"
    lassign [$inst getLocation] x y
    lappend taps [list $inst $x $y [expr {[clock_arrival $pin late] / $late_derate}] \
      [expr {[clock_arrival $pin early] / $early_derate}]]
  }
  foreach change $lead_changes {
    lassign $change buffer delay candidate leads best_leads
    # An added delay buffer stands beside the memory buffer and takes the long wire's edge
    # at its input, so its estimate is not trusted above 0.
    set added [lindex $candidate 2]
    if {[lead_margin $best_leads] >= 0.0 && !$added} {
      continue
    }
    set input "[$buffer getName]/A"
    set now_slow [expr {[clock_arrival $input late] / $late_derate}]
    set now_fast [expr {[clock_arrival $input early] / $early_derate}]
    lassign [$buffer getLocation] bx by
    set best ""
    set best_margin [expr {$added ? min(0.0, [lead_margin $best_leads]) : [lead_margin $best_leads]}]
    foreach tap $taps {
      lassign $tap inst x y slow fast
      set distance [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $by)}]]
      if {$distance > 300.0} {
        continue
      }
      for {set stages [expr {max(1, int(ceil($distance / $chain_spacing)) - 1)}]} {$stages <= $chain_most} {incr stages} {
        set length [expr {$distance / ($stages + 1)}]
        set at_slow [expr {$slow + $slow_b * $length + $stages * ($slow_a + $slow_b * $length)}]
        set at_fast [expr {$fast + $fast_b * $length + $stages * ($fast_a + $fast_b * $length)}]
        set trial [list [expr {[lindex $leads 0] - ($at_slow - $now_slow)}] [expr {[lindex $leads 1] - ($at_fast - $now_fast)}]]
        set margin [lead_margin $trial]
        if {$margin > $best_margin + 2.0 || ($best ne "" && $margin > $best_margin - 0.5 && $stages < [lindex $best 1])} {
          set best [list $inst $stages $trial]
          set best_margin [expr {max($margin, $best_margin)}]
        }
      }
    }
    if {$best ne ""} {
      dict set chain_plans [$buffer getName] $best
    }
  }
}
proc describe_candidate {candidate} {
  lassign $candidate buffer_vt delay_vt added added_vt
  set parts [list "memory buffer in $buffer_vt"]
  if {$delay_vt eq "removed"} {
    lappend parts "its delay buffer removed"
  } elseif {$delay_vt ne "-"} {
    lappend parts "its delay buffer in $delay_vt"
  }
  if {$added} {
    lappend parts "$added BUFx12f_$added_vt added"
  }
  return [join $parts ", "]
}
if {[info exists ::env(ECO_CLOCK_DRY)] && $::env(ECO_CLOCK_DRY) eq "1"} {
  dict for {net_name iterms} $failing {
    puts [format "dry: slew %s %d failing loads, %s" $net_name [llength $iterms] \
      [expr {[dict get $cloned $net_name] ? "clone" : "repeater"}]]
  }
  foreach change $lead_changes {
    lassign $change buffer delay candidate leads best_leads
    puts [format "dry: memory lead %s %.1f/%.1f ps at SS/FF, %s: %.1f/%.1f" [$buffer getName] {*}$leads \
      [describe_candidate $candidate] {*}$best_leads]
  }
  dict for {name plan} $chain_plans {
    lassign $plan tap stages trial
    puts [format "dry: memory chain %s from %s, %d stages: %.1f/%.1f" $name [$tap getName] $stages {*}$trial]
  }
  foreach change $leaf_changes {
    lassign $change driver number early loads
    puts [format "dry: leaf %s %d registers %.1f ps early, %d delay buffers" [$driver getName] $loads $early $number]
  }
  foreach change $tile_changes {
    lassign $change tile pin_buffer removed lag estimate
    puts [format "dry: tile %s %.1f ps late, %d delay buffers removed: %.1f" [$tile getName] $lag [llength $removed] $estimate]
  }
  foreach change $tap_changes {
    lassign $change driver pins reference
    puts [format "dry: tap on %s for %d early registers: %s" [[[$driver findITerm Y] getNet] getName] [llength $pins] \
      [join [lmap pin $pins {format "%s %.1f" [[$pin getInst] getName] [expr {($reference - [load_arrival $pin]) / $derate}]}] ", "]]
  }
  exit
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set swaps 0
set count 0
foreach repair [slew_repair] {
  lassign $repair repeater repeated_net net iterms source kind
  dict set touched [$net getName] $net
  dict set touched [$source getName] $source
  dict set touched [$repeated_net getName] $repeated_net
  lassign [$repeater getLocation] x y
  utl::info FLW 963 [format "clock slew: %s, %s, drives %d of the loads of %s from (%.1f, %.1f)" [$repeater getName] $kind \
    [llength $iterms] [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}
utl::info FLW 964 "clock slew: $count repeaters and clones"

# the lead and leaf changes found above, by delay buffers (eco_clkdelay_*) and flavours
set chains [dict create]
# A buffer left without a load after a branch moved goes, and so does any buffer above it
# that is left so; the net above them that keeps other loads is returned.
proc drop_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    utl::info FLW 1021 "[$driver getName] drives nothing after a memory branch moved and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
  return $net
}
set delays 0
proc eco_delay_before {pin count x y} {
  upvar delays delays
  upvar touched touched
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] eco_clkdelay_$delays]
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block eco_clkdelaynet_$delays]
    $delay_net setSigType CLOCK
    $pin disconnect
    $pin connect $delay_net
    [$delay findITerm Y] connect $delay_net
    [$delay findITerm A] connect $net
    dict set touched [$net getName] $net
    dict set touched [$delay_net getName] $delay_net
    incr delays
  }
}
set branch 0
foreach change $lead_changes {
  lassign $change buffer delay candidate leads best_leads
  if {[dict exists $chain_plans [$buffer getName]]} {
    lassign [dict get $chain_plans [$buffer getName]] tap stages trial
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    lassign [$tap getLocation] tap_x tap_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set net [[$tap findITerm Y] getNet]
    dict set touched [$net getName] $net
    set chain {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / ($stages + 1)}]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
        eco_clkchain_[dict size $chains]_$stage]
      $cell setLocation [expr {int($tap_x + $share * ($buffer_x - $tap_x))}] \
        [expr {int($tap_y + $share * ($buffer_y - $tap_y))}]
      $cell setPlacementStatus PLACED
      set next_net [odb::dbNet_create $block eco_clkchainnet_[dict size $chains]_$stage]
      $next_net setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $next_net
      dict set touched [$next_net getName] $next_net
      lappend chain $cell
      set net $next_net
    }
    $input disconnect
    $input connect $net
    set left [drop_unloaded $old_net]
    if {$left ne "NULL"} {
      dict set touched [$left getName] $left
    }
    dict set chains [$buffer getName] [list $buffer $chain]
    utl::info FLW 1019 [format "memory chain: %s %.1f ps at SS and %.1f at FF, a chain of %d BUFx12f_L from %s, about %.1f and %.1f" \
      [$buffer getName] {*}$leads $stages [$tap getName] {*}$trial]
    incr count
    continue
  }
  lassign $candidate buffer_vt delay_vt added added_vt
  if {$buffer_vt ne [flavour_of $buffer]} {
    swap_flavour $buffer $buffer_vt
    incr swaps
  }
  if {$delay_vt eq "removed"} {
    set input_net [[$buffer findITerm A] getNet]
    set upper [[$delay findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input_net
    dict set touched [$upper getName] $upper
    incr count
  } elseif {$delay_vt ne "-" && $delay_vt ne [flavour_of $delay]} {
    swap_flavour $delay $delay_vt
    incr swaps
  }
  lassign [$buffer getLocation] x y
  set first $delays
  eco_delay_before [$buffer findITerm A] $added $x $y
  for {set index $first} {$index < $delays} {incr index} {
    swap_flavour [$block findInst eco_clkdelay_$index] $added_vt
  }
  if {$added} {
    incr count
  }
  utl::info FLW 995 [format "memory lead: %s %.1f ps at SS and %.1f at FF, %s, about %.1f and %.1f" \
    [$buffer getName] {*}$leads [describe_candidate $candidate] {*}$best_leads]
}
foreach change $leaf_changes {
  lassign $change driver number early loads
  lassign [$driver getLocation] x y
  eco_delay_before [$driver findITerm A] $number $x $y
  utl::info FLW 996 [format "early leaf: %s, %d registers %.1f ps ahead at SS, %d delay buffers" \
    [$driver getName] $loads $early $number]
  incr count
}
# a tap for the early registers of a mixed leaf: buffers beside them, fed from the leaf
foreach change $tap_changes {
  lassign $change driver pins reference label
  set leaf [[$driver findITerm Y] getNet]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ($reference - [load_arrival $pin]) / $derate}]
  }
  set early [expr {$sum / [llength $pins]}]
  set number [expr {max(1, int(($early - 12.0) / $delay_step + 0.5))}]
  lassign [centre $pins] x y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] eco_clkdelay_tap$count]
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block eco_clkdelaynet_tap$count]
  $tap_net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $tap_net
  }
  [$tap findITerm Y] connect $tap_net
  [$tap findITerm A] connect $leaf
  dict set touched [$leaf getName] $leaf
  dict set touched [$tap_net getName] $tap_net
  eco_delay_before [$tap findITerm A] [expr {$number - 1}] $x $y
  utl::info FLW 1002 [format "early registers: %d on %s, %.1f ps ahead of %s at SS on average, a tap of %d buffers" \
    [llength $pins] [$leaf getName] $early $label $number]
  incr count
}
# a late tile's delay buffers nearest its pin buffer go: the pin buffer takes the input net
# of the last one removed
foreach change $tile_changes {
  lassign $change tile pin_buffer removed lag estimate
  foreach delay $removed {
    set input [$pin_buffer findITerm A]
    set below [$input getNet]
    set above [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $above
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $below
    dict set touched [$above getName] $above
  }
  utl::info FLW 1027 [format "late tiles: %s, %d delay buffers removed ahead of %s, about %.1f ps after the mean" \
    [$tile getName] [llength $removed] [$pin_buffer getName] $estimate]
  incr count
}
utl::info FLW 1001 "clock ECO: $count changes of the tree's connections, $swaps cells in another flavour"
global_connect

# Without a change of connections the clock is as routed (a cell in another flavour of the
# same footprint needs no new wire): the database and its parasitics pass on, and the second
# session (eco.tcl) takes the nets cut on a gcell line itself. On the third release 2.0
# build a session with no repeater spent an hour routing those nets alone.
if {$count == 0} {
  global_route -end_incremental
  write_db $::env(RESULTS_DIR)/5_3_clock.odb
  file copy -force $::env(ECO_SPEF) $::env(RESULTS_DIR)/5_3_clock.spef
  close [open $::env(RESULTS_DIR)/5_3_clock_flavours.txt w]
  utl::info FLW 993 "clock ECO: no new cell, the routed wires and their parasitics pass on unchanged"
  exit
}

# Only the repeaters are legalized: the other cells are locked meanwhile.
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
foreach inst [$block getInsts] {
  if {[regexp {^eco_clk(buf|delay|chain)_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    utl::info FLW 965 [format "clock slew: %s legalized at (%.1f, %.1f)" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

dict for {name net} $touched {
  # a net that a removed branch took with it is gone
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 966 "[dict size $touched] clock nets rerouted"
# Wires cut on a gcell line inside their own pin stop the router with DRT-1231 (see
# split_nodes.tcl); those nets are routed again too.
source [file join [file dirname [info script]] split_nodes.tcl]
remove_split_node_wires $block
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_3_clock.odb

# the second session's parasitics, extracted as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_clock.spef
}
# the extracted wires now hold the repairs
set shift_late [dict create]
set shift_early [dict create]
set worst 0.0
set over 0
set worst_register 0.0
set over_register 0
foreach entry [clock_input_slews] {
  lassign $entry pin slew
  if {[is_register_clock_pin [sta::sta_to_db_pin $pin]]} {
    set worst_register [expr {max($worst_register, $slew)}]
    if {$slew > $register_slew_target} {
      incr over_register
    }
  } else {
    set worst [expr {max($worst, $slew)}]
    if {$slew > 100.0} {
      incr over
    }
  }
}
utl::info FLW 967 [format "clock slew after the repair, extracted: worst %.1f ps at tree pins, %d over 100 ps;\
  worst %.1f ps at register clock pins, %d over %.0f ps" $worst $over $worst_register $over_register $register_slew_target]
set late_sum 0.0
set early_sum 0.0
foreach entry $register_arrivals {
  set name [lindex $entry 0]
  set late_sum [expr {$late_sum + [clock_arrival $name late]}]
  set early_sum [expr {$early_sum + [clock_arrival $name early]}]
}
set leaf_mean [expr {$late_sum / $leaf_count}]
set leaf_mean_early [expr {$early_sum / $leaf_count}]
# Flavours on the extracted wires. A flavour of the same footprint keeps the wires, so these
# changes are read exactly. A database written after the extraction was followed by
# connectivity breaks and a crash in the next session's detailed route, so the flavours go
# to a file of their own (5_3_clock_flavours.txt), which the second session applies to the
# database written before the extraction.
set flavoured [dict create]
proc set_flavour {inst vt} {
  swap_flavour $inst $vt
  dict set ::flavoured [$inst getName] $inst
}
# Memory branches: of the branch's chain buffers, its own delay buffer and its memory buffer,
# the one change of one cell's flavour that widens the margin to both lead limits most is
# made, again and again while one gains. The tenth build tuned only the chains, and reorder
# memory 0, which the session had kept as it was, came out 1.8 ps under its FF limit once the
# chains were built.
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_u_} [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pins [branch_pins $buffer]
  if {[llength $pins] == 0} {
    continue
  }
  set cells [list $buffer]
  if {[dict exists $chains [$buffer getName]]} {
    set cells [concat [lindex [dict get $chains [$buffer getName]] 1] $cells]
  } elseif {[own_delay $buffer] ne "NULL"} {
    set cells [concat [list [own_delay $buffer]] $cells]
  }
  set first [branch_leads $pins]
  set margin [lead_margin $first]
  for {set step 0} {$step < 3 * [llength $cells]} {incr step} {
    set best ""
    set best_margin [expr {$margin + 0.2}]
    foreach cell $cells {
      set was [flavour_of $cell]
      foreach vt {SL L R} {
        if {$vt eq $was} {
          continue
        }
        swap_flavour $cell $vt
        set trial [lead_margin [branch_leads $pins]]
        if {$trial > $best_margin} {
          set best [list $cell $vt]
          set best_margin $trial
        }
      }
      swap_flavour $cell $was
    }
    if {$best eq ""} {
      break
    }
    set_flavour {*}$best
    set margin $best_margin
  }
  utl::info FLW 1020 [format "memory lead: %s %.1f ps at SS and %.1f at FF extracted, %.1f and %.1f with flavours %s" \
    [$buffer getName] {*}$first {*}[branch_leads $pins] [join [lmap cell $cells {flavour_of $cell}] " "]]
}

# Late registers and tiles: while the latest of them lies over the late limit, the clock
# tree cell on its path whose faster flavour takes it earliest is changed, provided that
# nothing below that cell is a memory or comes more than the early limit ahead of the mean.
# A tile's earliest register comes 27.3 ps before its latest (the tile's own clock check).
set tile_spread 27.3
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm Y]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}
# the register clock pins and tiles below a tree cell, or "" where a memory, another cell or
# more than 600 registers lie below it
proc clock_cone {inst} {
  if {[dict exists $::cones [$inst getName]]} {
    return [dict get $::cones [$inst getName]]
  }
  set pins {}
  set tiles {}
  set queue [list $inst]
  set result ""
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [clock_output $cell]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal] || [dummy_load $iterm]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        if {[$master getName] ne "dfe_tile"} {
          dict set ::cones [$inst getName] ""
          return ""
        }
        lappend tiles $load
      } elseif {[is_register_clock_pin $iterm]} {
        lappend pins "[$load getName]/CLK"
      } elseif {[clock_input $load] ne "NULL" && [[[clock_input $load] getMTerm] getName] eq [[$iterm getMTerm] getName]} {
        lappend queue $load
      } else {
        dict set ::cones [$inst getName] ""
        return ""
      }
    }
    if {[llength $pins] > 600} {
      dict set ::cones [$inst getName] ""
      return ""
    }
  }
  dict set ::cones [$inst getName] [list $pins $tiles]
  return [list $pins $tiles]
}
set cones [dict create]
proc register_lag {pin} {
  return [expr {([late_arrival $pin] - $::leaf_mean) / $::derate}]
}
proc cone_earliest {cone} {
  lassign $cone pins tiles
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [register_lag $pin])}]
  }
  foreach tile $tiles {
    set earliest [expr {min($earliest, [tile_lag $tile] - $::tile_spread)}]
  }
  return $earliest
}
# the latest register or tile: {lag kind object}
proc latest_item {} {
  set latest [list -1e9 "" ""]
  foreach entry $::register_arrivals {
    set pin [lindex $entry 0]
    set lag [register_lag $pin]
    if {$lag > [lindex $latest 0]} {
      set latest [list $lag register $pin]
    }
  }
  foreach tile [$::block getInsts] {
    if {[[$tile getMaster] getName] eq "dfe_tile"} {
      set lag [tile_lag $tile]
      if {$lag > [lindex $latest 0]} {
        set latest [list $lag tile $tile]
      }
    }
  }
  return $latest
}
proc item_lag {kind object} {
  return [expr {$kind eq "tile" ? [tile_lag $object] : [register_lag $object]}]
}
proc earliest_register {} {
  set earliest [list 1e9 ""]
  foreach entry $::register_arrivals {
    set pin [lindex $entry 0]
    set lag [register_lag $pin]
    if {$lag < [lindex $earliest 0]} {
      set earliest [list $lag $pin]
    }
  }
  return $earliest
}
set faster {R L L SL}
for {set step 0} {$step < 80} {incr step} {
  lassign [latest_item] lag kind object
  if {$lag <= $late_limit} {
    break
  }
  # the tree cells on the item's clock path, nearest first
  if {$kind eq "tile"} {
    set net [[$object findITerm clk] getNet]
    set label [$object getName]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $object]] getNet]
    set label $object
  }
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $path] < 40} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
      break
    }
    lappend path [$driver getInst]
    set net [[clock_input [$driver getInst]] getNet]
  }
  set best ""
  set best_lag [expr {$lag - 0.3}]
  foreach cell $path {
    set was [flavour_of $cell]
    if {![dict exists $faster $was]} {
      continue
    }
    set vt [dict get $faster $was]
    if {[[ord::get_db] findMaster [flavour [[$cell getMaster] getName] $vt]] eq "NULL"} {
      continue
    }
    set cone [clock_cone $cell]
    if {$cone eq ""} {
      continue
    }
    swap_flavour $cell $vt
    set trial [item_lag $kind $object]
    set earliest [cone_earliest $cone]
    swap_flavour $cell $was
    if {$trial < $best_lag && $earliest >= -$early_limit} {
      set best [list $cell $vt]
      set best_lag $trial
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1028 [format "late registers: %s %.1f ps after the mean at SS, no faster flavour on its path" $label $lag]
    break
  }
  set_flavour {*}$best
  utl::info FLW 1029 [format "late registers: %s %.1f ps after the mean at SS, %s in %s, %.1f" \
    $label $lag [[lindex $best 0] getName] [lindex $best 1] $best_lag]
}
# Early registers of the top: while the earliest lies more than the early limit ahead of the
# mean, the clock tree cell on its path whose slower flavour takes it latest is changed,
# provided that nothing below that cell is a memory or comes after the late limit. The
# session's own slew repeaters sharpen the edges below them: on the tenth build the sample
# registers below such a repeater came 38.7 ps ahead of the mean, where the session had read
# them under its limit before the repeater.
set slower {SL L L R}
proc cone_latest {cone} {
  lassign $cone pins tiles
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [register_lag $pin])}]
  }
  foreach tile $tiles {
    set latest [expr {max($latest, [tile_lag $tile])}]
  }
  return $latest
}
for {set step 0} {$step < 80} {incr step} {
  lassign [earliest_register] lag object
  if {$lag >= -$early_limit} {
    break
  }
  set net [[sta::sta_to_db_pin [get_pins $object]] getNet]
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $path] < 40} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
      break
    }
    lappend path [$driver getInst]
    set net [[clock_input [$driver getInst]] getNet]
  }
  set best ""
  set best_lag [expr {$lag + 0.3}]
  foreach cell $path {
    set was [flavour_of $cell]
    if {![dict exists $slower $was]} {
      continue
    }
    set vt [dict get $slower $was]
    if {[[ord::get_db] findMaster [flavour [[$cell getMaster] getName] $vt]] eq "NULL"} {
      continue
    }
    set cone [clock_cone $cell]
    if {$cone eq ""} {
      continue
    }
    swap_flavour $cell $vt
    set trial [register_lag $object]
    set latest [cone_latest $cone]
    swap_flavour $cell $was
    if {$trial > $best_lag && $latest <= $late_limit} {
      set best [list $cell $vt]
      set best_lag $trial
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1031 [format "early registers: %s %.1f ps ahead of the mean at SS, no slower flavour on its path" $object [expr {-$lag}]]
    break
  }
  set_flavour {*}$best
  utl::info FLW 1032 [format "early registers: %s %.1f ps ahead of the mean at SS, %s in %s, %.1f" \
    $object [expr {-$lag}] [[lindex $best 0] getName] [lindex $best 1] [expr {-$best_lag}]]
}
lassign [latest_item] lag kind object
lassign [earliest_register] early_lag early_pin
utl::info FLW 1030 [format "register window, extracted: latest %s %.1f ps after the mean at SS, earliest %s %.1f ps ahead, %.1f ps apart" \
  [expr {$kind eq "tile" ? [$object getName] : $object}] $lag $early_pin [expr {-$early_lag}] [expr {$lag - $early_lag}]]

# one Tcl list a line, since an instance name may hold escaped brackets, which eco.tcl
# must read back as they stand in the database
set flavour_file [open $::env(RESULTS_DIR)/5_3_clock_flavours.txt w]
dict for {name cell} $flavoured {
  puts $flavour_file [list [$cell getName] [[$cell getMaster] getName]]
}
close $flavour_file
foreach buffer [$block getInsts] {
  if {[regexp {^clkbuf_u_} [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]
      && [llength [branch_pins $buffer]] > 0} {
    utl::info FLW 1003 [format "memory lead after the repair, extracted: %s %.1f ps at SS and %.1f at FF" \
      [$buffer getName] {*}[branch_leads [branch_pins $buffer]]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
