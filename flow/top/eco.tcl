source flow/top/settings.tcl
source flow/common/eco.tcl
