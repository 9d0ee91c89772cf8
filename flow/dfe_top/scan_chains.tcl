# Top scan chains, stitched by location after global placement
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]

# driver of a net, through buffers, inverters and clock gates
proc source_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [source_of [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [source_of [[$inst findITerm A] getNet]]
    }
    return [list inst $inst]
  }
  return ""
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  if {$kind ne "port"} {
    error "scan_chains: [$inst getName] has no clock port"
  }
  return $name
}

# A flop whose D cone starts at an asynchronous reset pin or at a flop of the other clock
# is the first stage of a synchronizer or crossing, and no chain may end on it.
proc first_stage {inst} {
  set own_clock [clock_of $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n reg_rst_n}} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        if {[$driver findITerm CLK] ne "NULL" && [clock_of $driver] ne $own_clock} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_of $inst] $inst
  }
}
stitch_scan_chains [dict get $domains clk] 16 4
stitch_scan_chains [dict get $domains reg_clk] 20 1

# No chain may end on a first stage. Where one does, the flop nearest the chain's end that is
# not a first stage moves to the end. Trading the last two places is not enough: the first
# clean build at fb67fd1 ended chain 18 on the engine's reset synchronizer, whose predecessor
# was the request synchronizer's first stage, and sign-off's crossings check failed on it.
proc chain_from_end {scan_out} {
  set chain {}
  lassign [source_of [$scan_out getNet]] kind inst
  while {$kind eq "inst"} {
    lappend chain $inst
    lassign [source_of [[$inst findITerm SI] getNet]] kind inst
  }
  return $chain
}

for {set chain 16} {$chain <= 20} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops [chain_from_end $scan_out]
  set last [lindex $flops 0]
  if {![first_stage $last]} {
    continue
  }
  set index 1
  while {$index < [llength $flops] && [first_stage [lindex $flops $index]]} {
    incr index
  }
  if {$index >= [llength $flops]} {
    error "scan_chains: chain $chain holds only first stages"
  }
  # take the flop out where it is, then hang it after the last one
  set moved [lindex $flops $index]
  set successor [lindex $flops [expr {$index - 1}]]
  set moved_in [[$moved findITerm SI] getNet]
  set moved_out [[$moved findITerm QN] getNet]
  [$successor findITerm SI] connect $moved_in
  [$moved findITerm SI] connect [$scan_out getNet]
  $scan_out connect $moved_out
  puts "scan_chains: chain $chain now ends on [$moved getName], not on [$last getName] ($index first stages at its end)"
}

# supplies of the cells that placement added
source [file join [file dirname [info script]] .. common global_connect.tcl]
