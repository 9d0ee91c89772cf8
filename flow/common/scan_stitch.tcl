# Scan chain stitching by location, after a first global placement

# The flops are cut into vertical slices of equal count, one a chain, and each
# slice is walked in horizontal bands from the top down, turning at each band
# end. The band count is even, so the last band runs towards the chain's own
# scan_out pin, which must be placed. Chains invert at every stage, since the
# SDFH flops have QN only.
proc stitch_scan_chains {flops first_chain chain_count} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set band_height 2.7

  set by_x {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend by_x [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]

  for {set slice 0} {$slice < $chain_count} {incr slice} {
    set chain [expr {$first_chain + $slice}]
    set members [lrange $by_x [expr {$slice * $total / $chain_count}] [expr {($slice + 1) * $total / $chain_count - 1}]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: chain $chain has no scan_in or scan_out port"
    }
    set pin [lindex [$scan_out getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "scan_stitch: scan_out\[$chain\] is not placed"
    }
    set out_x [expr {[[$pin getBBox] xMin] + [[$pin getBBox] xMax]}]

    # bands, counted from the top
    set low [lindex [lsort -real -index 2 $members] 0 2]
    set high [lindex [lsort -real -index 2 $members] end 2]
    set span [expr {($high - $low) / 2.0 / $microns}]
    set bands [expr {max(2, 2 * round($span / $band_height / 2.0))}]
    set step [expr {($high - $low) / double($bands) + 1}]
    set slice_x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2.0}]
    set towards_increasing_x [expr {$out_x > $slice_x}]

    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set in_band {}
      foreach member $members {
        if {int(($high - [lindex $member 2]) / $step) == $band} {
          lappend in_band $member
        }
      }
      set increasing [expr {(($bands - 1 - $band) % 2 == 0) == $towards_increasing_x}]
      set in_band [lsort -real -index 1 [expr {$increasing ? "-increasing" : "-decreasing"}] $in_band]
      foreach member $in_band {
        lappend order [lindex $member 0]
      }
    }
    if {[llength $order] != [llength $members]} {
      error "scan_stitch: chain $chain lost flops in banding"
    }

    # Flops behind one clock gate stay together, each group in band order. A chain that
    # stepped between gated and ungated leaves at every few flops would need a hold buffer
    # at most of those steps, since a scan path is a bare wire.
    set by_clock [dict create]
    foreach inst $order {
      set clock_net [[$inst findITerm CLK] getNet]
      dict lappend by_clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $inst
    }
    set order [concat {*}[dict values $by_clock]]

    # scan_in, then QN to SI down the chain
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $qn connect $previous
      }
    }

    # Hand scan_out to the last flop. A tie cell that the RTL left on the port
    # goes with its net.
    set old_net [$scan_out getNet]
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan_stitch: chain $chain has [llength $order] flops in $bands bands"
  }
}
