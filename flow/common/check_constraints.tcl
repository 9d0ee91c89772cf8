# Constraint check of a placed database in one mode (CHECK_DB, CHECK_SDC)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# The SDC stops with an error on a pattern that matches nothing or a port left
# without a budget.
read_sdc $::env(CHECK_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Spare flops for metal-only changes hold their clock low through a tie cell, so the
# check for unclocked registers is made here without them.
if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
        -multiple_clock -loops -generated_clocks]} {
  error "check_constraints: check_setup is not clean for $::env(CHECK_SDC)"
}
set unclocked [lmap pin [all_registers -clock_pins] {
  if {[sta::is_clock $pin] || [string match spare_* [get_name [get_cells -of_objects $pin]]]} continue
  get_full_name $pin
}]
if {[llength $unclocked] > 0} {
  error "check_constraints: [llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
puts "check_constraints: $::env(CHECK_SDC) is clean"
