source flow/top/settings.tcl

# A third round, as the second, on the wires that the second one left
set eco_input eco2
set eco_output eco3
set eco_setup_margin 12
source flow/common/eco.tcl
