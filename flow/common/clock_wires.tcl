# Clock wire estimate for the tree builder

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 at 12 to 20. The M5 values keep the builder from sizing and
# splitting the tree for wires that it will not get.
set_wire_rc -clock -layer M5
