source flow/top/settings.tcl
set finish_from eco4
source flow/common/finish.tcl
