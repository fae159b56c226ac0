source flow/top/settings.tcl
source flow/common/route.tcl
