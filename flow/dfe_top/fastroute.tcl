# Global routing layers of dfe_top
source $::env(PLATFORM_DIR)/fastroute.tcl

# Over the history macro only M6 runs east-west, and about 1,100 nets cross there. They
# are straight runs with no pin access, so M6 is derated by 10% instead of 25%. With
# 25% the placed top overflowed by about 1,100 at that cut, and with 10% by none.
set_global_routing_layer_adjustment M6 0.10
