# Port slacks of one level and mode as an SDC sets them, in sta on the netlist or in OpenROAD
# on the database, for handoff_sdc_check.sh

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc_check: $name is not set"
    puts "HANDOFF SDC FAIL"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "handoff_sdc_check: $message"
  puts "HANDOFF SDC FAIL"
  exit 1
}

set sdc [setting CHECK_SDC]
set plain [expr {[setting CHECK_PLAIN] == 1}]
if {$plain && [auto_execok signoff] ne ""} {
  fail "signoff is on the path of the plain session ([auto_execok signoff])"
}

# With several corners loaded, at_mean_arrival picks one pin for all of them, as it
# does where the hand-off SDC is written.
set corners [setting CHECK_CORNERS]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach library [setting CHECK_LIBS_$corner] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
if {[info exists ::env(CHECK_DATABASE)]} {
  read_db [setting CHECK_DATABASE]
} else {
  read_verilog [setting CHECK_NETLIST]
  link_design [setting CHECK_LEVEL]
}

# The SPEF goes in ahead of the SDC, as in the flow and in sign-off, and once more
# after it, because a load set after read_spef is timed wrongly until it is read again.
read_spef [setting CHECK_SPEF]
set ::clock_tree_built 1
sta::with_output_to_variable messages {
  set ::read_status [catch {read_sdc $::sdc} ::read_error]
}
puts -nonewline $messages
if {$::read_status} {
  fail "reading $sdc: $::read_error"
}
if {$plain && [regexp -line {^(Error|Warning)} $messages]} {
  fail "$sdc reads with messages"
}
set_propagated_clock [all_clocks]
read_spef [setting CHECK_SPEF]

proc value {object property} {
  set value [get_property $object $property]
  return [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
}

# A port's worst setup and hold slack moves with each of its delays. The arrival at an
# input's own pin is not read, since the installed sta crashes on it where the delay has
# a reference pin.
set channel [open [setting CHECK_PORTS] w]
set count 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $channel "$port [get_property $object direction] [value $object slack_max] [value $object slack_min]"
  incr count
}
close $channel
puts "handoff_sdc_check: $count ports of [setting CHECK_LEVEL] with $sdc at $corners"
puts "HANDOFF SDC PASS"
