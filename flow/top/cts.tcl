source flow/top/settings.tcl

set_cts_config -clock_buffer_string $clock_cell_match
source flow/common/cts.tcl
