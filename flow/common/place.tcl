source flow/common/open.tcl
source flow/common/scan.tcl

read_db $out/grid.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan enable stays free in the flow for hold repair, but as a port timed
# at the core clock it draws the timing-driven placer towards its pin. A
# level may hold such ports low while the cells are spread.
foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
global_placement -timing_driven -density $place_density {*}$place_timing
foreach port $setup_held_low {
  unset_case_analysis [get_ports $port]
}

# scan chains by location, with supply pins on the new output buffers
stitch_scan_chains $scan_chains $scan_band $sync_first_stage
if {[check_scan_chains $scan_chains]} {
  error "scan chains broken after stitching"
}
global_connect

# legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/last.v

# reports
file mkdir $out/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/reports/placed_setup.rpt
report_tns > $out/reports/placed_summary.rpt
report_wns >> $out/reports/placed_summary.rpt
report_tns -min >> $out/reports/placed_summary.rpt
report_wns -min >> $out/reports/placed_summary.rpt
report_design_area >> $out/reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/placed_summary.rpt

# The flow leaves scan enable free, so its paths are timed at the core
# clock. Sign-off's functional mode holds it low, and so does this report.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/reports/placed_setup_func.rpt
report_tns > $out/reports/placed_func.rpt
report_wns >> $out/reports/placed_func.rpt
report_tns -min >> $out/reports/placed_func.rpt
report_wns -min >> $out/reports/placed_func.rpt
global_route -verbose -allow_congestion -congestion_report_file $out/reports/placed_congestion.rpt

# Drop estimate with every net toggling at half the clock rate. The
# platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5
report_power > $out/reports/placed_power.rpt
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[dict get $drop_sources $net] -voltage_file $out/reports/placed_$net.csv
}
