source flow/top/settings.tcl
set finish_from eco3
source flow/common/finish.tcl
