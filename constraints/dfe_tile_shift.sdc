# dfe_tile, scan shift (ps, fF)

# at_mean_arrival comes from the sign-off tool, found through its command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

proc ports_matching {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "dfe_tile_shift.sdc: no port matches $pattern"
  }
  return $ports
}

# clk
create_clock -name clk -period 10000 [ports_matching clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_enable high, so every register takes its scan input and the
# root clock gate stays open whatever enable does.
set_case_analysis 1 [ports_matching scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# clock tree slew, derived in the specification from the tile's clock pin
set_max_transition -clock_path 100 [all_clocks]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival, half the shift period each way less the top's share
set outside [at_mean_arrival clk]
set inputs [ports_matching {rst enable row_* tap_* scan_enable scan_in[*]}]
set outputs [ports_matching {soft_* sample_* scan_out[*]}]
if {[llength $inputs] + 1 != [llength [all_inputs]] || [llength $outputs] != [llength [all_outputs]]} {
  error "dfe_tile_shift.sdc: a port has no budget"
}
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
