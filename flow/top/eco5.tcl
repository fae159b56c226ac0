source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

# A fifth round, on the routed database of the fourth, for the paths that
# the repairs of 38cba83 lengthened: the packer's choice into issued_hot,
# the ingress's held marker close and event data into the pool counts and
# staging writes, and egress data. The rounds before gave up at -16.9 ps on
# them. Every flop that starts a path with negative functional setup slack
# at SS takes the super-low threshold, in passes until no such flop of the
# regular or low threshold is left. A swap keeps the cell's outline and
# pins, so no wire changes.
set eco_input eco4
set eco_output eco5

read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
for {set pass 1} {$pass <= 12} {incr pass} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0.0 -corner slow] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    set old_name [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $old_name {_SL} new_name]} {
      continue
    }
    set old [$inst getMaster]
    set new [$db findMaster $new_name]
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "eco: $new_name and $old_name differ in outline"
    }
    $inst swapMaster $new
    puts "eco: pass $pass $name $old_name -> $new_name"
    incr swapped
  }
  puts [format "eco: pass %d swapped %d, functional setup at SS %.1f ps" $pass $swapped [worst_slack -max -corner slow]]
  if {$swapped == 0} {
    break
  }
}

# Paths still short after the start flops' swaps run through deep logic,
# such as the packer's row lookup into beat_q, whose placement moves with
# each change of the netlist. Every cell of regular or low threshold on
# such a path takes the super-low threshold, in passes as above.
for {set pass 1} {$pass <= 12} {incr pass} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0.0 -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set old [$inst getMaster]
      if {[$old isBlock] || ![regsub {_(R|L)$} [$old getName] {_SL} new_name]} {
        continue
      }
      set new [$db findMaster $new_name]
      if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        continue
      }
      $inst swapMaster $new
      incr swapped
    }
  }
  puts [format "eco: path pass %d swapped %d, functional setup at SS %.1f ps, hold at FF %.1f ps" $pass $swapped \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  if {$swapped == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

# Sign-off's timing at SS on the layout of these passes read paths short
# that the flow's timer met: the core reset's synchronizer into
# u_egress.credit_near (-4.7 ps), u_ingress.ev_hot[24] into the ready flag
# (-1.1 ps) and, with the issue rules at 7 units, the pool counts into the
# ready flag (-6.9 ps, where the flow read +18.2 ps). Sign-off's own
# extraction, read in the flow's timer, gives that path -8.0 ps, so the
# difference lies in the extraction. The named flops take the super-low
# threshold too.
set eco_names {u_egress.credit_near$_SDFF_PP0_ u_ingress.ev_hot[24]$_SDFF_PP0_}
foreach inst [$block getInsts] {
  if {[string first "u_ingress.pool_count" [$inst getName]] == 0} {
    lappend eco_names [$inst getName]
  }
}
if {[llength $eco_names] != 16} {
  error "eco: [llength $eco_names] named flops, 16 expected"
}
foreach name $eco_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [$inst getMaster]
  set old_name [$old getName]
  if {[string match *_SL $old_name]} {
    continue
  }
  if {![regsub {_(R|L)$} $old_name {_SL} new_name]} {
    error "eco: $name is $old_name, of no known threshold"
  }
  $inst swapMaster [$db findMaster $new_name]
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
