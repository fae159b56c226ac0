source flow/top/settings.tcl

# A third round, as the second, on the wires that the second one left. It
# also trims one hold buffer from input port paths within its margin, if
# 12 ps of hold stay, counting 20 ps for the buffer at the fast corner,
# where sign-off reads 15 to 17 ps for the repair's BUFx2.
set eco_input eco2
set eco_output eco3
set eco_setup_margin 12
set eco_trim_hold 12
set eco_trim_buffer 20
source flow/common/eco.tcl
