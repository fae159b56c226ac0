source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

# A sixth round, on the routed database of the fifth, for input port paths
# that hold repair left too long. Each stage before it repairs hold with
# both corners loaded, against a port reference that is a compromise
# between them, and on one layout left ten hold buffers between ig_data[112]
# and its register: +47 ps of hold at FF and -11.8 ps of setup at SS in
# sign-off's timing. The sessions of flow/top/port_times.tcl time these
# paths one corner at a time, as sign-off does. Here a path within
# port_setup_watch of setup at SS loses hold buffers, last first, while its
# hold at SS and at FF keeps port_hold_keep, counting for each buffer its
# delay from the output before it. A path that no buffer can bring out of
# the watch takes the super-low threshold on its cells.
set eco_input eco5
set eco_output eco6

proc read_times {file} {
  set times [dict create]
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] port endpoint setup hold buffers cells early
    dict set times $endpoint [list $setup $hold $buffers $cells $early]
  }
  close $in
  return $times
}
set slow [read_times $out/reports/${eco_input}_ports_slow.tsv]
set fast [read_times $out/reports/${eco_input}_ports_fast.tsv]

set spare_buffers {}
set faster_cells {}
dict for {endpoint slow_times} $slow {
  lassign $slow_times setup slow_hold slow_buffers cells slow_early
  if {![dict exists $fast $endpoint]} {
    error "eco: $endpoint timed at SS but not at FF"
  }
  lassign [dict get $fast $endpoint] - fast_hold fast_buffers - fast_early
  if {[dict keys $slow_buffers] ne [dict keys $fast_buffers]} {
    error "eco: $endpoint has other hold buffers at SS and FF"
  }
  set gain 0.0
  set taken {}
  foreach buffer [lreverse [dict keys $slow_buffers]] {
    if {$setup + $gain >= $port_setup_watch} {
      break
    }
    set slow_delay [dict get $slow_buffers $buffer]
    set fast_delay [dict get $fast_buffers $buffer]
    if {$slow_hold - $slow_delay < $port_hold_keep || $fast_hold - $fast_delay < $port_hold_keep} {
      break
    }
    set slow_hold [expr {$slow_hold - $slow_delay}]
    set fast_hold [expr {$fast_hold - $fast_delay}]
    set gain [expr {$gain + $slow_delay}]
    lappend taken $buffer
  }
  puts [format "eco: %s setup %.1f ps, %d hold buffers out, hold left %.1f ps at SS and %.1f ps at FF" \
    $endpoint $setup [llength $taken] $slow_hold $fast_hold]
  lappend spare_buffers {*}$taken

  # A path that stays within the watch takes the super-low threshold on
  # its cells, the endpoint's register too, if its hold keeps the margin
  # after each swapped cell on its early path loses port_swap_loss of its
  # delay.
  if {$setup + $gain < $port_setup_watch} {
    set swaps {}
    foreach cell $cells {
      if {[lsearch -exact $taken $cell] < 0} {
        lappend swaps $cell
      }
    }
    set slow_loss 0.0
    set fast_loss 0.0
    foreach {early_cell delay} $slow_early {
      if {[lsearch -exact $swaps $early_cell] >= 0} {
        set slow_loss [expr {$slow_loss + $port_swap_loss * $delay}]
      }
    }
    foreach {early_cell delay} $fast_early {
      if {[lsearch -exact $swaps $early_cell] >= 0} {
        set fast_loss [expr {$fast_loss + $port_swap_loss * $delay}]
      }
    }
    if {$slow_hold - $slow_loss >= $port_hold_keep && $fast_hold - $fast_loss >= $port_hold_keep} {
      lappend faster_cells {*}$swaps
    }
  }
}
set spare_buffers [lsort -unique $spare_buffers]
puts "eco: [llength $spare_buffers] hold buffers on port paths taken out"

read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# where every cell stands before the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# the nets on each buffer, of which one stays and needs its wires again
set spare_nets {}
foreach buffer $spare_buffers {
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "eco: no instance $buffer"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend spare_nets [$net getName]
    }
  }
}
if {[llength $spare_buffers]} {
  remove_buffers {*}$spare_buffers
}

# swaps keep the cell's outline and pins
set db [ord::get_db]
set swapped 0
foreach name [lsort -unique $faster_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [$inst getMaster]
  if {![regsub {_(R|L)$} [$old getName] {_SL} new_name]} {
    continue
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "eco: no super-low twin of [$old getName] with its outline"
  }
  $inst swapMaster $new
  incr swapped
}
puts "eco: $swapped cells on port paths take the super-low threshold"

# Hold between registers, which the fifth round's swaps can shorten. Port
# paths stay out of this repair, since a session of both corners reads
# their hold against the compromise reference.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
check_placement

# wires of the nets of new, moved or resized cells, and of the buffers' nets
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
foreach name [lsort -unique $spare_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched [dict size $touched]
puts "eco: $touched nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

if {[check_scan_chains $scan_chains]} {
  error "scan chains broken after the buffers came out"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/${eco_output}_drc.rpt

write_db $out/$eco_output.odb
write_def $out/$eco_output.def
write_verilog -remove_cells $physical_cells $out/last.v

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed routing after the round left $violations violations"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report $eco_output
