# Timing repair after the clock tree, in a session of its own

# The tree hooks edit the netlist through odb, and after their removals the resizer in
# the same session stopped repair_design on a segmentation fault at a driver that was
# gone. Read back from the saved database, the same repair runs clean.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] .. common post_cts.tcl]

write_db $::env(RESULTS_DIR)/4_cts.odb
