source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

# the routed database, or the one that a timing repair after routing wrote
if {![info exists finish_from]} {
  set finish_from route
}
read_db $out/$finish_from.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/final_drc.rpt
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "the routed layout has $violations violations"
}

if {[check_scan_chains $scan_chains]} {
  error "scan chains broken"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
write_abstract_lef -bloat_occupied_layers $out/final.lef
write_sdc $out/final.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
stage_report final
