# Clock gate mapping, sourced by synthesis before the design is flattened

# The wrapper's latch and AND would otherwise be mapped as plain logic, and the
# timer would see neither a gating check nor a clock gate for the tree builder.
# slang names each instance's module apart (dfe_clock_gate$dfe_tile.u_gate), so
# the cells are given the plain name first.
select -assert-min 1 t:dfe_clock_gate*
chtype -set dfe_clock_gate t:dfe_clock_gate*
techmap -map [file join [file dirname [info script]] clock_gate_map.v] t:dfe_clock_gate
select -assert-none t:dfe_clock_gate*
