source flow/top/settings.tcl
set finish_from eco5
source flow/common/finish.tcl
