source flow/top/settings.tcl
source flow/common/cts.tcl
