# dfe_top, scan shift (ps, fF)

# at_mean_arrival comes from the sign-off tool, found through its command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

proc ports_matching {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "dfe_top_shift.sdc: no port matches $pattern"
  }
  return $ports
}

proc lib_cells_matching {pattern} {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "dfe_top_shift.sdc: no library cell matches $pattern"
  }
  return $cells
}

# clk
create_clock -name clk -period 10000 [ports_matching clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 10000 [ports_matching reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories, which have a typical view only
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [lib_cells_matching */$macro]
  set_timing_derate -late 1.10 -cell_delay [lib_cells_matching */$macro]
}

# scan_enable is left free in shift, so that its paths to the SE pins of the scan
# flops and to the test enables of the clock gates are timed at the shift clock
# against its 4500 ps budget on both clocks.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# clock tree slew, derived in the specification from the tile's clock pin
set_max_transition -clock_path 100 [all_clocks]
set_load 5 [all_outputs]

# every port, half the shift period each way, from the mean clock arrival
set engine [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set engine_inputs [concat [ports_matching {in_* scan_enable}] [ports_matching {scan_in[*]}]]
set engine_outputs [concat [ports_matching out_*] [ports_matching {scan_out[*]}]]
set register_inputs [ports_matching {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [ports_matching {reg_ack reg_rdata[*]}]

# scan_in[20] and scan_out[20] belong to the reg_clk chain
set engine_inputs [lsearch -all -inline -not -exact $engine_inputs [get_ports {scan_in[20]}]]
set engine_outputs [lsearch -all -inline -not -exact $engine_outputs [get_ports {scan_out[20]}]]
lappend register_inputs [get_ports {scan_in[20]}]
lappend register_outputs [get_ports {scan_out[20]}]

set_input_delay {*}$engine -max 4500 $engine_inputs
set_input_delay {*}$engine -min 0 $engine_inputs
set_input_delay {*}$register_port -max 4500 -add_delay [ports_matching scan_enable]
set_input_delay {*}$register_port -min 0 -add_delay [ports_matching scan_enable]
set_output_delay {*}$engine -max 4500 $engine_outputs
set_output_delay {*}$engine -min 0 $engine_outputs
set_input_delay {*}$register_port -max 4500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# asynchronous resets, each into its own synchronizer
set_input_delay {*}$engine -max 4500 [ports_matching rst_n]
set_input_delay {*}$engine -min 0 [ports_matching rst_n]
set_input_delay {*}$register_port -max 4500 [ports_matching reg_rst_n]
set_input_delay {*}$register_port -min 0 [ports_matching reg_rst_n]

# The reset pins are asynchronous. The bound keeps the release within one shift
# period, and hold has no meaning for them.
set_max_delay 10000 -ignore_clock_latency -from [ports_matching {rst_n reg_rst_n}]
set_false_path -hold -from [ports_matching {rst_n reg_rst_n}]

# clk and reg_clk come from separate tester pins and are not aligned, so their
# crossings get the same treatment as in functional mode at one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# every data port has a budget
if {[llength $engine_inputs] + [llength $register_inputs] + 4 != [llength [all_inputs]] || [llength $engine_outputs] + [llength $register_outputs] != [llength [all_outputs]]} {
  error "dfe_top_shift.sdc: a port has no budget"
}
