source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# where every cell stands before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires, as at the earlier stages
remove_fillers
global_route -start_incremental
foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $eco_setup_margin
foreach port $setup_held_low {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Wires of every net on a new, moved or resized cell are rebuilt, because
# the router keeps the old wires of nets whose pins it was not told about.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

if {[check_scan_chains $scan_chains]} {
  error "scan chains broken after repair"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/${eco_output}_drc.rpt

write_db $out/$eco_output.odb
write_def $out/$eco_output.def
write_verilog -remove_cells $physical_cells $out/last.v

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed routing after the repair left $violations violations"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report $eco_output
