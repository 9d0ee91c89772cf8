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

# Where a chain ends on a first stage, that flop and the one before it trade places.
for {set chain 16} {$chain <= 20} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set last_net [$scan_out getNet]
  lassign [source_of $last_net] kind last
  if {![first_stage $last]} {
    continue
  }
  set last_in [[$last findITerm SI] getNet]
  lassign [source_of $last_in] kind previous
  set previous_in [[$previous findITerm SI] getNet]
  [$last findITerm SI] connect $previous_in
  [$previous findITerm SI] connect $last_net
  $scan_out connect $last_in
  puts "scan_chains: chain $chain now ends on [$previous getName], not on [$last getName]"
}

# supplies of the cells that placement added
source [file join [file dirname [info script]] .. common global_connect.tcl]
