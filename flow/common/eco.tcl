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

# Hold buffers from the earlier stages stand on input port paths that miss
# setup, or come within the round's margin of it, with 40 to 50 ps of hold
# slack to spare. They come out, and the hold repair below puts back what
# the fast corner needs.
foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
set spare_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  if {![get_property [get_property $path startpoint] is_port]} {
    continue
  }
  if {[get_property [get_property $path endpoint] slack_min] < $eco_hold_spare} {
    continue
  }
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $name -> buffer]} {
      lappend spare_buffers $buffer
    }
  }
}
foreach port $setup_held_low {
  unset_case_analysis [get_ports $port]
}
set spare_buffers [lsort -unique $spare_buffers]
puts "eco: [llength $spare_buffers] hold buffers on port paths taken out"
set spare_nets {}
foreach buffer $spare_buffers {
  foreach iterm [[$block findInst $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend spare_nets [$net getName]
    }
  }
}
if {[llength $spare_buffers]} {
  remove_buffers {*}$spare_buffers
}

foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $eco_setup_margin
foreach port $setup_held_low {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin

# Input port paths come out of hold repair with more hold than sign-off
# asks: the flow reads them up to 10 ps better in setup and up to 15 ps
# worse in hold at the fast corner, since its port reference is another
# register near the mean. Where such a path is within the round's setup
# margin, its last hold buffer comes out if the endpoint keeps
# eco_trim_hold of hold after losing the buffer's fast delay.
if {[info exists eco_trim_hold]} {
  set trimmed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    if {![get_property [get_property $path startpoint] is_port]} {
      continue
    }
    set last ""
    foreach point [get_property $path points] {
      if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> buffer]} {
        set last $buffer
      }
    }
    if {$last ne "" && [get_property [get_property $path endpoint] slack_min] - $eco_trim_buffer >= $eco_trim_hold} {
      lappend trimmed $last
    }
  }
  set trimmed [lsort -unique $trimmed]
  foreach buffer $trimmed {
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend spare_nets [$net getName]
      }
    }
  }
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }
  puts "eco: [llength $trimmed] hold buffers trimmed from input port paths"
}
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
foreach name $spare_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
