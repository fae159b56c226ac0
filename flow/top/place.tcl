source flow/top/settings.tcl
set block_libs [list $part_views/tlee_part_slow.lib]

# each partition draws the power of its own estimate
set report [open $part_out/reports/placed_power.rpt]
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $report] -> part_power
close $report
set block_power [list $part_master $part_power]

source flow/common/place.tcl

# Setup repair on ideal clocks. Before it the placed top read -362.7 ps,
# on the core reset's fanout and on deep logic that only timing repair
# buffers. The figures above stay as the placement's own, and those after
# the repair and legalization go beside them.
foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
foreach port $setup_held_low {
  unset_case_analysis [get_ports $port]
}
detailed_placement
check_placement

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/last.v

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/reports/placed_repaired_setup_func.rpt
report_tns > $out/reports/placed_repaired_func.rpt
report_wns >> $out/reports/placed_repaired_func.rpt
report_design_area >> $out/reports/placed_repaired_func.rpt
