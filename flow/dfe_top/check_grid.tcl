# Legality and supply grid of the placed top (CHECK_DB)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# The cells are only globally placed, so they are legalized in this session alone.
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "check_grid: cells legal and both supplies connected"
