source flow/top/settings.tcl

# A second round on the wires that the first one left. Its repair aims
# 12 ps past zero. Sign-off read the input ports up to 8.5 ps worse than
# the flow does (ig_data[218] at -5.9 ps against +2.6 ps), since its pick
# of the ports' reference differs, and the first round lost up to 3.7 ps
# to its own rerouting on an earlier layout.
set eco_input eco
set eco_output eco2
set eco_setup_margin 12
source flow/common/eco.tcl
