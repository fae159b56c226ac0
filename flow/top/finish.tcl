source flow/top/settings.tcl
source flow/common/finish.tcl
