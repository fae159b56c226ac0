source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

# A fourth round, on the routed database of the third, for the paths that
# only flat timing across the hierarchy shows: the top's own view times a
# partition's inputs against its timing view, and the flat report reads its
# cells. Flat timing at SS put the core reset of u_part0 and u_part3 8.9 and
# 7.4 ps short, from each partition's reset synchronizer through the top's
# buffers and the partition's input buffer to out_valid. On each of these
# paths every cell but the start flop is already of the super-low threshold. The start flops take
# that threshold here. A swap between threshold flavours keeps the cell's
# outline and pins, so no wire changes; the round then checks placement,
# routing and the chains as the earlier rounds do.
set eco_input eco3
set eco_output eco4
set vt_swaps {
  g_reset[0].u_part_reset_sync.data_out$_DFF_P_
  g_reset[1].u_part_reset_sync.data_out$_DFF_P_
  g_reset[2].u_part_reset_sync.data_out$_DFF_P_
  g_reset[3].u_part_reset_sync.data_out$_DFF_P_
}

read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
foreach name $vt_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [$inst getMaster]
  set old_name [$old getName]
  if {![regsub {_(R|L)$} $old_name {_SL} new_name]} {
    error "eco: $name is $old_name, not of the regular or low threshold"
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "eco: no master $new_name"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "eco: $new_name and $old_name differ in outline"
  }
  $inst swapMaster $new
  puts "eco: $name $old_name -> $new_name"
}

check_placement
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/${eco_output}_drc.rpt
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "the swapped layout has $violations routing violations"
}
if {[check_scan_chains $scan_chains]} {
  error "scan chains broken after the swap"
}

write_db $out/$eco_output.odb
write_def $out/$eco_output.def
write_verilog -remove_cells $physical_cells $out/last.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report $eco_output
