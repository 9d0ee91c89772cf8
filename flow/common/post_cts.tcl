# Port budgets against the built tree, then timing repair at both corners

# The SDC gives port delays a reference pin only once the tree is built.
# ORFS has unset SDC_FILE by this stage, so the flow passes it as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_wires.tcl]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design_helper
if {[env_var_exists_and_non_empty HOLD_CELLS]} {
  # Hold repair takes the buffer with the most delay per area, so with the kit's hold
  # buffers free it inserts about a third as many cells. They stay barred for every other
  # repair, and a last pass without them takes the endpoints whose setup slack is too small
  # for one.
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
