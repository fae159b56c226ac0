source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/common/chains.tcl

# A seventh round, on the routed database of the sixth, for the paths that
# the sixth round's hold repair and rerouting leave short. On the layout of
# cf8fede sign-off read three of them at SS: ig_peer[2] and ig_peer[3] into
# their port registers (-13.8 and -5.4 ps) and ev_close_kept[46] into the
# ready flag (-5.3 ps). Each port register stands some 400 um from its pin
# behind a chain of x2 and x3 rebuffers, and the ready flag's path crosses
# the ingress through four x3 rebuffers. Sign-off reads the port paths 5 to
# 6 ps worse than the flow, so they are repaired to late_port_margin and
# register paths to late_margin. On each such path every cell of the
# regular or low threshold takes the super-low one, the start flop too, in
# passes until no path is left or nothing changes. On port paths every x2
# to x4 buffer also takes the x6f size. Resized buffers move their
# neighbours and reroute their nets, which on a first form of the round
# cost an egress path 7 ps, so register paths keep their sizes and hence
# their wires. Hold buffers are left as they are.
set eco_input eco6
set eco_output eco7
set late_margin 0.0
set late_port_margin 15.0

read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]

# where every cell stands before the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# the faster master of a cell on a short path, or the empty string
proc faster_master {name resize} {
  if {$resize && [regexp {^BUFx[234]_ASAP7_75t_(R|L|SL)$} $name]} {
    return BUFx6f_ASAP7_75t_SL
  }
  if {[regsub {_(R|L)$} $name {_SL} faster]} {
    return $faster
  }
  return ""
}

set watch [expr {max($late_port_margin, $late_margin)}]
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  set short 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 100 -slack_max $watch -corner slow] {
    set from_port [get_property [get_property $path startpoint] is_port]
    set margin [expr {$from_port ? $late_port_margin : $late_margin}]
    if {[get_property $path slack] >= $margin} {
      continue
    }
    if {[get_property [get_property $path endpoint] slack_min] < $port_hold_keep} {
      puts "eco: [get_full_name [get_property $path endpoint]] left, hold below $port_hold_keep ps"
      continue
    }
    incr short
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || ![regexp {/(Y|QN)$} [get_full_name $pin]]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^hold\d+$} $name]} {
        continue
      }
      set old [$inst getMaster]
      set new_name [faster_master [$old getName] $from_port]
      if {$new_name eq ""} {
        continue
      }
      set new [$db findMaster $new_name]
      if {$new eq "NULL"} {
        error "eco: no master $new_name"
      }
      $inst swapMaster $new
      puts "eco: pass $pass $name [$old getName] -> $new_name"
      incr changed
    }
  }
  puts [format "eco: pass %d, %d short paths, %d cells changed, functional setup at SS %.1f ps" \
    $pass $short $changed [worst_slack -max -corner slow]]
  if {$changed == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

# Hold between registers, which the swaps can shorten. Port paths stay out
# of this repair, as in the sixth round.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
check_placement

# wires of the nets of new, moved or resized cells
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
  error "scan chains broken after the round"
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
