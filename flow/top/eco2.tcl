source flow/top/settings.tcl

# A second round on the wires that the first one left. Its repair aims
# 5 ps past zero, about what the first round lost to its own rerouting
# on the signed-off view (-0.1 ps repaired, -3.7 ps signed off).
set eco_input eco
set eco_output eco2
set eco_setup_margin 5
source flow/common/eco.tcl
