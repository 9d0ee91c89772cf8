# Scan enable tree and clock wire estimate, before the clock tree

# Both modes hold scan_enable by case analysis, so placement left its 2,900
# loads on the port. It gets a port buffer and a tree here, with the case
# analysis lifted only while repair_design runs.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_enable]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_enable -buffer_name input_scan_enable
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_enable]
global_connect

source [file join [file dirname [info script]] clock_wires.tcl]
