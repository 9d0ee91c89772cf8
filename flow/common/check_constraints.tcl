# Constraint check of a placed database in one mode (CHECK_DB, CHECK_SDC)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# The SDC stops with an error on a pattern that matches nothing or a port left
# without a budget.
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, as
# in shift, and would call its registers unclocked. For this check only, such a
# gate gets a combinational generated clock, so its registers are timed as the
# sign-off timer times them.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set held 0
  foreach pin {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} {
      set held 1
    }
  }
  if {!$held} continue

  # Sourced at the gate's own CLK pin, the clock hangs check_setup, so each
  # clock at the gate is named by its source instead.
  foreach master [get_property [get_pins $name/CLK] clocks] {
    create_generated_clock -name ${name}_[get_name $master] -combinational -add \
      -master_clock $master -source [get_property $master sources] [get_pins $name/GCLK]
  }
}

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
