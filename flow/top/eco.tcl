source flow/top/settings.tcl
set eco_input route
set eco_output eco
set eco_setup_margin $setup_margin
source flow/common/eco.tcl
