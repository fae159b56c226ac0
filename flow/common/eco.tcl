source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

read_db $out/$eco_input.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The port budgets count from the top's register nearest the mean clock
# arrival. Here the budgets' own pick fell on an SRAM's clock pin, which
# sign-off's pick leaves out, and the repairs stalled on eg_data outputs
# that sign-off reads 17 to 22 ps positive. The rounds take the register
# nearest the mean late arrival among the top's own, leaving out macros,
# the partitions and clock gates. With both corners loaded the late
# arrival is the slow corner's. Later rounds keep the first round's
# register, since a new pick moved the budgets by up to 20 ps between
# rounds.
proc top_port_reference {clock} {
  global out eco_input
  set record $out/eco_port_reference_$clock.txt
  if {$eco_input ne "route"} {
    set file [open $record]
    set nearest [string trim [read $file]]
    close $file
    puts "eco: ports on $clock count from $nearest, as in the first round"
    return [list -clock $clock -reference_pin [get_pins $nearest]]
  }
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_part\d/} $name]} {
      continue
    }
    set cell [$pin instance]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      lappend arrivals [list $name $late]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts "eco: ports on $clock count from $nearest, mean arrival [format %.1f $mean] ps"
  set file [open $record w]
  puts $file $nearest
  close $file
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

set file [open $sdc]
set constraints [read $file]
close $file
if {[regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[top_port_reference \1]} constraints] != 2} {
  error "eco: $sdc does not name the two port references"
}
set file [open $out/${eco_output}_ports.sdc w]
puts $file $constraints
close $file
read_sdc $out/${eco_output}_ports.sdc

# where every cell stands before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires, as at the earlier stages
remove_fillers
global_route -start_incremental

# Hold buffers from the earlier stages stand on input port paths that now
# miss setup with 40 to 50 ps of hold slack to spare. They come out, and
# the hold repair below puts back what the fast corner needs.
foreach port $setup_held_low {
  set_case_analysis 0 [get_ports $port]
}
set spare_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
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
