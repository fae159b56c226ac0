source flow/top/settings.tcl
set finish_from eco7
source flow/common/finish.tcl
