# dfe_tile, functional mode (ps, fF)

# at_mean_arrival comes from the sign-off tool, found through its command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

proc ports_matching {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "dfe_tile_func.sdc: no port matches $pattern"
  }
  return $ports
}

# clk
create_clock -name clk -period 1000 [ports_matching clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds scan_enable low. The scan flops then take D, and the
# scan-enable tree, which only switches at the shift rate, is timed in shift.
set_case_analysis 0 [ports_matching scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# clock tree slew, derived in the specification from the tile's clock pin
set_max_transition -clock_path 100 [all_clocks]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the tile registers
set outside [at_mean_arrival clk]
set inputs [ports_matching {rst enable row_* tap_* scan_enable scan_in[*]}]
set outputs [ports_matching {soft_* sample_* scan_out[*]}]
if {[llength $inputs] + 1 != [llength [all_inputs]] || [llength $outputs] != [llength [all_outputs]]} {
  error "dfe_tile_func.sdc: a port has no budget"
}
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs
