# Timing, clock tree and electrical report of a block at one corner

if {[llength $::env(CORNERS)] != 1} {
  error "report_corner: give exactly one corner, not '$::env(CORNERS)'"
}
set report_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics, then the SDC against the built tree, then the parasitics again
# so that the SDC's output loads are taken in
proc load_parasitics {} {
  if {[env_var_exists_and_non_empty REPORT_SPEF]} {
    read_spef $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_parasitics

puts "report_corner: $report_corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# slew at every register and clock gate clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "report_corner: worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
