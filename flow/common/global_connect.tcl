# Supply connection for cells added since the grid was built

# ORFS connects new buffers to VDD and VSS only at its final report, so each
# placement stage that adds cells does it itself.
global_connect
