# Scan flop swap, sourced in a floorplan hook before the outline is sized

# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt, keeping
# its name, D, CLK and QN, with SE on scan_enable. SI stays open until the chains
# are stitched after placement. Yosys never maps to DFFHQx4 here (DONT_USE_CELLS),
# because that flop has no scan twin.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_enable]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_enable port"
}
set scan_enable [$scan_enable_port getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([RLS]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# The engine reset's copy on reg_clk must assert without a clock, and ASAP7 has no scan
# flop with an asynchronous reset, so its two flops stay off the chains.
set leftover 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] &&
      ![string match u_engine_reset_to_port.* [$inst getName]]} {
    incr leftover
  }
}
if {$leftover > 0} {
  error "scan_swap: $leftover flops have no scan twin"
}
puts "scan_swap: $swapped flops now have scan"
