# Long clock nets split by location, after the tree and its branches
#
# Limits: a net's sinks and driver within 60 um, groups of 40 um. The second clean build
# (fb67fd1) split at 80 and 60 um and still had 12 leaf buffers over 75 um on one net at
# 133 ps, and a clock gate driving five copies at 165 ps.
#
# The first clean build left clock nets whose sinks spread over up to 214 um on one
# driver (the sample gate's first level, the feeder's strobe leaf at 121 um, the
# reorder memories' branch at 167 um). Routed, they gave up to 155 ps of slew at SS
# against the 100 ps clock path limit, and 82 ps at TT on three register clock pins
# against sign-off's 60, while the placement estimate read them inside both. The
# driver of each such net is cloned here: its sinks are cut into groups along the
# longer axis until a group spans at most split_span, the group nearest the driver
# stays on it, and each other group gets a copy of the driver, fed from the driver's
# own input net and placed halfway between the driver and the group's centre. The
# number of buffers from the root to every sink stays the same, so the tree's
# balance moves only by the wire. Where all the sinks lie close together but far from the
# driver (the clock port's buffer and the tree's root), a repeater halfway takes the wire.

set ::split_limit [ord::microns_to_dbu 60.0]
set ::split_span [ord::microns_to_dbu 40.0]

proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# sinks as {x y iterm}, cut in halves along the longer axis until each group is short
proc sink_groups {sinks span} {
  if {[llength $sinks] < 2 || [span_of $sinks] <= $span} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_groups [lrange $sorted $half end] $span]]
}

proc split_clock_nets {limit span pass} {
  set round $::clock_split_round
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    if {[span_of [concat $sinks [list [list $driver_x $driver_y]]]] <= $limit} {
      continue
    }
    # The net of a feeder or of a buffer halfway (both below) is left as it is.
    if {[string match clkbuf_feed* [$driver getName]] || [string match clkbuf_halfway* [$driver getName]]} {
      continue
    }
    # A clock port buffer sits beside its pin (clock_branches.tcl), and its copies would hang
    # on the port. Its sinks more than a group span away from it get one buffer halfway to
    # their centre instead, once, which takes the long wire from the die edge in two. On the
    # ninth release 2.0 build without it, the 102 um wire from the clk port buffer to the
    # feeder of the tree's root read 112.9 ps of slew at FF on the global route.
    if {[string match clkbuf_port_* [$driver getName]]} {
      set far {}
      foreach sink $sinks {
        if {[string match clkbuf_halfway* [[[lindex $sink 2] getInst] getName]]} {
          set far {}
          break
        }
        if {abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y) > $span} {
          lappend far $sink
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set centre_x [expr {([tcl::mathfunc::max {*}[lmap sink $far {lindex $sink 0}]] \
        + [tcl::mathfunc::min {*}[lmap sink $far {lindex $sink 0}]]) / 2}]
      set centre_y [expr {([tcl::mathfunc::max {*}[lmap sink $far {lindex $sink 1}]] \
        + [tcl::mathfunc::min {*}[lmap sink $far {lindex $sink 1}]]) / 2}]
      set name clkbuf_halfway${round}${pass}_[$driver getName]
      set feeder [odb::dbInst_create $block [$driver getMaster] $name]
      if {$feeder eq "NULL"} {
        utl::error FLW 1012 "clock split: cannot create $name"
      }
      $feeder setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
      $feeder setPlacementStatus PLACED
      set feeder_net [odb::dbNet_create $block clknet_halfway${round}${pass}_[$driver getName]]
      $feeder_net setSigType CLOCK
      foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $feeder_net
      }
      [$feeder findITerm A] connect $net
      [$feeder findITerm Y] connect $feeder_net
      utl::info FLW 1014 [format "%s: %d of %d sinks over %.1f um from the port buffer, a buffer halfway" \
        [$net getName] [llength $far] [llength $sinks] [ord::dbu_to_microns \
        [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]]
      incr split
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    # After the gated branches are balanced, the buffer behind a clock gate is not copied
    # again, since its copies would hang on the gate and ask for another stage.
    if {$round > 1} {
      set behind_gate 0
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set behind_gate 1
        }
      }
      if {$behind_gate} {
        continue
      }
    }
    set groups [sink_groups $sinks $span]
    if {[llength $groups] == 1} {
      # sinks close together but far from the driver: a repeater halfway, on every sink
      set centre_x [expr {([tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]] \
        + [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]) / 2}]
      set centre_y [expr {([tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] \
        + [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]) / 2}]
      set name clkbuf_repeat${round}${pass}_[$driver getName]
      set repeater [odb::dbInst_create $block [$driver getMaster] $name]
      if {$repeater eq "NULL"} {
        utl::error FLW 941 "clock split: cannot create $name"
      }
      $repeater setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
      $repeater setPlacementStatus PLACED
      set repeated_net [odb::dbNet_create $block clknet_repeat${round}${pass}_[$driver getName]]
      $repeated_net setSigType CLOCK
      foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $repeated_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeated_net
      utl::info FLW 942 [format "%s: %d sinks %.1f um from the driver, a repeater" [$net getName] \
        [llength $sinks] [ord::dbu_to_microns [span_of [concat $sinks [list [list $driver_x $driver_y]]]]]]
      incr split
      continue
    }
    # A driver fed by a port (the tree's root, before the port buffers exist) would hang its
    # copies on the port's own wire, where no buffer drives them. On the eighth release 2.0
    # build the port buffer then took them all and was split in turn, and six of its copies
    # sat about 60 um into the die on the clk port net and saw 129.1 ps at SS on the
    # extracted wires. Such a driver first gets a feeder of its own kind beside it, fed from
    # the port, and the driver and its copies hang on the feeder. Every sink of the net gets
    # the same one stage more, and the feeder's net is not split again.
    if {[llength [$input_net getBTerms]] > 0} {
      set name clkbuf_feed${round}${pass}_[$driver getName]
      set feeder [odb::dbInst_create $block [$driver getMaster] $name]
      if {$feeder eq "NULL"} {
        utl::error FLW 1012 "clock split: cannot create $name"
      }
      lassign [$driver getLocation] location_x location_y
      $feeder setLocation $location_x $location_y
      $feeder setPlacementStatus PLACED
      set feeder_net [odb::dbNet_create $block clknet_feed${round}${pass}_[$driver getName]]
      $feeder_net setSigType CLOCK
      set driver_input [$driver findITerm A]
      $driver_input disconnect
      $driver_input connect $feeder_net
      [$feeder findITerm A] connect $input_net
      [$feeder findITerm Y] connect $feeder_net
      set input_net $feeder_net
      utl::info FLW 1013 "[$driver getName]: fed by a port, a feeder $name ahead of it and its copies"
      incr split
    }
    # the group nearest the driver keeps it
    set kept -1
    set kept_distance 1e12
    set index 0
    foreach group $groups {
      foreach sink $group {
        set distance [expr {abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y)}]
        if {$distance < $kept_distance} {
          set kept $index
          set kept_distance $distance
        }
      }
      incr index
    }
    set index 0
    foreach group $groups {
      if {$index != $kept} {
        set centre_x [expr {([tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 0}]] \
          + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 0}]]) / 2}]
        set centre_y [expr {([tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 1}]] \
          + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]]) / 2}]
        set name clkbuf_split${round}${pass}_${index}_[$driver getName]
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        if {$clone eq "NULL"} {
          utl::error FLW 940 "clock split: cannot create $name"
        }
        $clone setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block clknet_split${round}${pass}_${index}_[$driver getName]]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm Y] connect $clone_net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr split
      }
      incr index
    }
    utl::info FLW 938 [format "%s: %d sinks over %.1f um, %d groups" [$net getName] \
      [llength $sinks] [ord::dbu_to_microns [span_of [concat $sinks [list [list $driver_x $driver_y]]]]] \
      [llength $groups]]
  }
  return $split
}

# A parent net grows by half a child's span, so further passes take what the last one made
# long, up the tree, until none is left (four passes on the first clean build's tree). The
# hook calls this once on the builder's tree, before the memory taps and the tile pins are
# balanced against it, and once more at the end for the branches that it added itself.
proc split_long_clock_nets {round} {
  set ::clock_split_round $round
  for {set pass 1} {1} {incr pass} {
    set count [split_clock_nets $::split_limit $::split_span $pass]
    utl::info FLW 939 "clock split round $round pass $pass: $count new buffers"
    if {$count == 0} {
      break
    }
    if {$pass == 8} {
      utl::error FLW 943 "clock split: long clock nets are left after eight passes"
    }
  }
  # A clock gate is a weak driver (ICGx2): where copies now hang on its output, a tree
  # buffer beside it takes them all.
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] <= 2} {
      continue
    }
    # a gate that drives at most 16 registers itself (clock_branches.tcl) keeps them
    set registers_only 1
    foreach iterm [$gated getITerms] {
      if {!([$iterm isOutputSignal] || ([string match SDF* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"))} {
        set registers_only 0
      }
    }
    if {$registers_only && [llength [$gated getITerms]] <= 17} {
      continue
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set name clkbuf_gate${round}_[string map {. _ \\ {} [ _ ] _} [$gate getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    if {$buffer eq "NULL"} {
      utl::error FLW 944 "clock split: cannot create $name"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block clknet_gate${round}_[string map {. _ \\ {} [ _ ] _} [$gate getName]]]
    $buffered setSigType CLOCK
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    utl::info FLW 945 "[$gate getName]: a buffer for its [llength [$buffered getITerms]] loads"
  }
  global_connect
}
