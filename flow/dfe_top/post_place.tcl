# After global placement: scan chains, then the broadcast repeaters
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] broadcast.tcl]
