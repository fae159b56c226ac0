source flow/top/settings.tcl
set finish_from eco6
source flow/common/finish.tcl
