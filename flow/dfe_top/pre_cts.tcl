# Scan enable tree and memory clock pins, before the clock tree
source [file join [file dirname [info script]] .. common pre_cts.tcl]

# scan_enable delay line
# The shift budget lets scan_enable change at the mean clock arrival, and the tiles'
# leaves are clocked after it, so three hold buffers go between the port and its port
# buffer. They delay every SE pin and clock gate test enable by about 140 ps at FF,
# which keeps the tiles' scan_enable pins behind their minimum budget.
set port_net [[ord::get_db_block] findBTerm scan_enable]
if {[llength [[$port_net getNet] getITerms]] != 1} {
  utl::error FLW 1010 "scan_enable drives [llength [[$port_net getNet] getITerms]] pins, not its port buffer alone"
}
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net scan_enable -buffer_name scan_enable_delay_$stage
}
global_connect
utl::info FLW 1011 "scan_enable delayed by three HB4xp67_ASAP7_75t_R ahead of its port buffer"

# The tree builder would give the memories a macro tree of their own, clocked well
# ahead of the registers and with no control over how far. Their clock pins come off
# the clock net here, and the hook after the tree hangs them on the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Each memory clock pin sits behind its port's clock gate in the wrapper, so the gate's
    # clock pin comes off the net and the gate stays between the tree and the memory.
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 986 "the memory clock pin [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
    $gate_clock disconnect
  }
}
if {[llength $::memory_clock_pins] != 24} {
  utl::error FLW 931 "expected 24 memory clock pins, found [llength $::memory_clock_pins]"
}
utl::info FLW 932 "the clock gates of [llength $::memory_clock_pins] memory clock pins taken off the clock net"
