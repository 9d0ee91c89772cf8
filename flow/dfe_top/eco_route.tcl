# Detailed route of an ECO session on the routed top
#
# The router can stop on a pin that has lost its access point, on a net that the ECO did
# not touch (DRT-1231; in the clean build at 6c17164 a reorder register's D pin, in the
# router's third pass, after 20 min). That net's wire is then removed as well and the
# route starts again, up to four times.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco route: cannot find the pin $inst_name/$pin_name of '$message'"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco route: the net of $inst_name/$pin_name has no wire to remove ('$message')"
    }
    odb::dbWire_destroy [$net getWire]
    utl::warn FLW 969 "eco route: $inst_name/$pin_name had no access point; the wire of [$net getName] removed, attempt [expr {$attempt + 1}] follows"
  }
}
