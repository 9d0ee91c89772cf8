# dfe_top, functional mode (ps, fF)

# at_mean_arrival comes from the sign-off tool, found through its command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

proc ports_matching {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "dfe_top_func.sdc: no port matches $pattern"
  }
  return $ports
}

proc lib_cells_matching {pattern} {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "dfe_top_func.sdc: no library cell matches $pattern"
  }
  return $cells
}

# clk
create_clock -name clk -period 1000 [ports_matching clk]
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

# Functional mode holds scan_enable low. The scan flops then take D, and the
# scan-enable trees of both clocks, which only switch at the shift rate, are
# timed in shift.
set_case_analysis 0 [ports_matching scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# clock tree slew, derived in the specification from the tile's clock pin
set_max_transition -clock_path 100 [all_clocks]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the top registers
set engine [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# input rows, west edge
set_input_delay {*}$engine -max 400 [ports_matching in_*]
set_input_delay {*}$engine -min 0 [ports_matching in_*]

# output rows, east edge
set_output_delay {*}$engine -max 450 [ports_matching out_*]
set_output_delay {*}$engine -min 0 [ports_matching out_*]

# register port, south edge
set register_inputs [ports_matching {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [ports_matching {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_port -max 4500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan, south edge: chains 0 to 19 on clk, 20 on reg_clk
set engine_scan_inputs {}
set engine_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend engine_scan_inputs {*}[ports_matching "scan_in\[$chain\]"]
  lappend engine_scan_outputs {*}[ports_matching "scan_out\[$chain\]"]
}
set_input_delay {*}$engine -max 4500 [concat [ports_matching scan_enable] $engine_scan_inputs]
set_input_delay {*}$engine -min 0 [concat [ports_matching scan_enable] $engine_scan_inputs]
set_input_delay {*}$register_port -max 4500 -add_delay [ports_matching scan_enable]
set_input_delay {*}$register_port -min 0 -add_delay [ports_matching scan_enable]
set_input_delay {*}$register_port -max 4500 [ports_matching {scan_in[20]}]
set_input_delay {*}$register_port -min 0 [ports_matching {scan_in[20]}]
set_output_delay {*}$engine -max 4500 $engine_scan_outputs
set_output_delay {*}$engine -min 0 $engine_scan_outputs
set_output_delay {*}$register_port -max 4500 [ports_matching {scan_out[20]}]
set_output_delay {*}$register_port -min 0 [ports_matching {scan_out[20]}]

# The tester drives and samples the scan ports at the 100 MHz shift rate in every
# mode, so their paths on clk get ten clk cycles, with hold on the launch edge.
set_multicycle_path -setup 10 -from $engine_scan_inputs -to [get_clocks clk]
set_multicycle_path -hold 9 -from $engine_scan_inputs -to [get_clocks clk]
set_multicycle_path -setup 10 -from [get_clocks clk] -to $engine_scan_outputs
set_multicycle_path -hold 9 -from [get_clocks clk] -to $engine_scan_outputs

# asynchronous resets, each into its own synchronizer, reg_rst_n on the register
# port's budget
set_input_delay {*}$engine 0 [ports_matching rst_n]
set_input_delay {*}$register_port -max 4500 [ports_matching reg_rst_n]
set_input_delay {*}$register_port -min 0 [ports_matching reg_rst_n]

# The reset pins are asynchronous. The bound keeps the release within one period of
# the synchronizer's clock, and hold has no meaning for them.
set_max_delay 1000 -ignore_clock_latency -from [ports_matching rst_n]
set_false_path -hold -from [ports_matching rst_n]
set_max_delay 10000 -ignore_clock_latency -from [ports_matching reg_rst_n]
set_false_path -hold -from [ports_matching reg_rst_n]

# clk and reg_clk are asynchronous and meet only in the register port handshake,
# whose levels pass through two-flop synchronizers. The bound of one clk period
# keeps every bit of a crossing word within one synchronizer sample, and hold
# between the two clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# every data port has a budget
set budgeted_inputs [concat [ports_matching {clk reg_clk rst_n reg_rst_n}] [ports_matching in_*] $register_inputs [ports_matching {scan_enable scan_in[*]}]]
set budgeted_outputs [concat [ports_matching out_*] $register_outputs [ports_matching {scan_out[*]}]]
if {[llength $budgeted_inputs] != [llength [all_inputs]] || [llength $budgeted_outputs] != [llength [all_outputs]]} {
  error "dfe_top_func.sdc: a port has no budget"
}
