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
# the ingress through four x3 rebuffers.
#
# Sign-off reads port paths far worse than this session does. On the layout
# of e1d364d it read ig_peer[2] at -11.0 ps where the flow read +18.4 ps:
# sign-off times the slow corner alone, so its reference register for the
# port budgets is the one nearest the slow corner's mean clock arrival
# (21 ps later at SS than the one picked here with both corners loaded),
# and its own extraction makes the path's long wires about 5% slower (a
# data path of 237.6 ps here read 249.8 ps there). Register paths share
# their clock's start and differ by 1 to 3 ps. So port paths are repaired
# to late_port_margin and register paths to late_margin. On each such path
# every cell of the regular or low threshold takes the super-low one, the
# start flop too, in passes until no path is left or nothing changes. On
# port paths every x2 to x4 buffer also takes the x6f size. Resized buffers
# move their neighbours and reroute their nets, which on a first form of
# the round cost an egress path 7 ps, so register paths keep their sizes
# and hence their wires. Hold buffers are left as they are. A port path
# whose register's hold slack would fall below port_hold_keep by the swaps
# keeps its cells: with late_port_margin at 40 ps a first form of the round
# took the input buffers of 411 port paths to the x6f size and left
# ig_data[241] at -12.6 ps of hold at FF.
set eco_input eco6
set eco_output eco7
set late_margin 4.0
set late_port_margin 40.0
set hold_floor 4.0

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

# Passes over the paths short of their margin, until none is left or
# nothing changes. With resize, x2 to x4 buffers on port paths take the x6f
# size. The swaps of a path are undone where its register's hold slack
# would fall below hold_floor (port_hold_keep on port paths).
proc repair_passes {stage resize passes hold_floor} {
  global late_port_margin late_margin port_hold_keep block db
  set watch [expr {max($late_port_margin, $late_margin)}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    set short 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 100 -slack_max $watch -corner slow] {
      set from_port [get_property [get_property $path startpoint] is_port]
      set margin [expr {$from_port ? $late_port_margin : $late_margin}]
      if {[get_property $path slack] >= $margin} {
        continue
      }
      set endpoint [get_property $path endpoint]
      set floor [expr {$from_port ? $port_hold_keep : $hold_floor}]
      if {[get_property $endpoint slack_min] < $floor} {
        puts "eco: $stage [get_full_name $endpoint] left, hold below $floor ps"
        continue
      }
      incr short
      set swapped {}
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
        set new_name [faster_master [$old getName] [expr {$resize && $from_port}]]
        if {$new_name eq ""} {
          continue
        }
        set new [$db findMaster $new_name]
        if {$new eq "NULL"} {
          error "eco: no master $new_name"
        }
        $inst swapMaster $new
        lappend swapped $inst $old
      }
      # Faster cells shorten the hold path too, which on a port path starts
      # from an input delay of zero.
      if {[llength $swapped] && [get_property $endpoint slack_min] < $floor} {
        foreach {inst old} $swapped {
          $inst swapMaster $old
        }
        puts "eco: $stage [get_full_name $endpoint] kept, hold would fall below $floor ps"
        continue
      }
      foreach {inst old} $swapped {
        puts "eco: $stage pass $pass [$inst getName] [$old getName] -> [[$inst getMaster] getName]"
        incr changed
      }
    }
    puts [format "eco: %s pass %d, %d short paths, %d cells changed, functional setup at SS %.1f ps" \
      $stage $pass $short $changed [worst_slack -max -corner slow]]
    if {$changed == 0} {
      break
    }
  }
}

repair_passes unrouted 1 6 $port_hold_keep
unset_case_analysis [get_ports scan_en]

# Hold between registers, which the swaps can shorten. Port paths stay out
# of this repair, as in the sixth round.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
check_placement

# Wires of the nets of new, moved or resized cells. The kit's threshold
# variants of a cell differ only in their implant layers, so a cell that
# only changed its threshold keeps its wires.
proc footprint {place} {
  lassign $place location master
  list $location [regsub {_(R|L|SL)$} $master {}]
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [footprint [dict get $before $name]] eq [footprint [list [$inst getLocation] [[$inst getMaster] getName]]]} {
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

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed routing after the round left $violations violations"
}

# On the routed wires, the paths that the hold repair and rerouting left
# short take super-low cells once more, without new sizes, so that no wire
# changes. A register path keeps its cells where hold would fall below
# hold_floor.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
repair_passes routed 0 4 $hold_floor
unset_case_analysis [get_ports scan_en]

write_db $out/$eco_output.odb
write_def $out/$eco_output.def
write_verilog -remove_cells $physical_cells $out/last.v
stage_report $eco_output
