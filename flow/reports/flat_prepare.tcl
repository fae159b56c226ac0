source flow/reports/libraries.tcl

set database $::env(FLAT_TOP_DB)
set part_view $::env(FLAT_PART_VIEW)
set out $::env(FLAT_PREPARE_OUT)
require_file $database "top database"
require_file $part_view "partition timing view"

read_corner_libraries SS
read_liberty $part_view
read_db $database

# The top is not routed yet, so its wires are estimated from the placement
# with the flow's own settings, clock wires on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out.v
puts "prepared [file tail $database]: [llength [get_cells *]] instances"
