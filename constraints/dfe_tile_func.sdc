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
set row_data [ports_matching {row_data[*]}]
set row_strobes [ports_matching {row_load row_start row_next}]
set tap_bus [ports_matching {tap_data[*] tap_beat[*] tap_load}]
set control [ports_matching enable]
set reset [ports_matching rst]
set scan_inputs [ports_matching {scan_in[*]}]
set scan_enable [ports_matching scan_enable]
set returns [ports_matching {soft_* sample_*}]
set scan_outputs [ports_matching {scan_out[*]}]
set inputs [concat $row_data $row_strobes $tap_bus $control $reset $scan_inputs $scan_enable]
set outputs [concat $returns $scan_outputs]
if {[llength $inputs] + 1 != [llength [all_inputs]] || [llength $outputs] != [llength [all_outputs]]} {
  error "dfe_tile_func.sdc: a port has no budget"
}
set_input_delay {*}$outside -max 550 $inputs
set_output_delay {*}$outside -max 750 $outputs

# Minimum delays are the earliest arrivals at FF that the top must keep to, the
# same in both modes. Where the top's wiring brings a pin in earlier, the top's
# hold repair makes up the difference there, so the tile buys no hold for it.
set_input_delay {*}$outside -min 30 $row_data
set_input_delay {*}$outside -min 15 $row_strobes
set_input_delay {*}$outside -min 20 $tap_bus
set_input_delay {*}$outside -min 15 $control
set_input_delay {*}$outside -min 5 $reset
set_input_delay {*}$outside -min 35 $scan_inputs

# Case analysis holds scan_enable here, so this budget is timed in shift only.
set_input_delay {*}$outside -min 10 $scan_enable

# The top's return registers are clocked late enough that the returns must hold
# until 13 ps after the mean arrival at FF and 26 ps at SS. The negative minimum
# asks for 35 ps, which a register and its port buffer give without hold buffers.
set_output_delay {*}$outside -min -35 $returns

# scan_out feeds only the top's scan ports, whose hold lets it change up to
# 64 ps before the mean arrival, so the budget lets it change 40 ps before.
set_output_delay {*}$outside -min 40 $scan_outputs
