# Platform wire RC, plus M8 and M9, which the platform leaves without resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The broadcast buses run long and dense on M5 and M6, where the extraction reads more
# coupling than the platform's averages. On the 944 nets that reach two tiles or more,
# the extracted wire capacitance of the first routed top was 1.32 times the placement
# estimate and 1.13 times the global-route estimate (medians over the nets that came out
# above 300 ps of slew), so both estimates are raised by those factors here.
# set_layer_rc without -resistance sets the layer's resistance to 0, which also stops the
# final report's IR analysis (PSM-0021), so the platform's resistance is given again.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.32 * 1.73323E-01}]
foreach {layer resistance capacitance} {
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.13 * $capacitance}]
}
