source flow/top/settings.tcl
set finish_from eco
source flow/common/finish.tcl
