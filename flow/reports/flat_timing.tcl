source flow/reports/libraries.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef $::env(FLAT_PART_SPEF)
set out $::env(FLAT_OUT)
set sdc sdc/trelleborg_lee_$mode.sdc
foreach {path what} [list $top_netlist "top netlist" $top_spef "top parasitics" \
    $part_netlist "partition netlist" $part_spef "partition parasitics" $sdc "constraints"] {
  require_file $path $what
}
set parts {u_part0 u_part1 u_part2 u_part3}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_corner_libraries $corner

# The partition's parasitics are read once for each instance. That needs
# the hierarchy kept, because its port nets join the top's nets.
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier trelleborg_lee
foreach part $parts {
  if {![llength [get_cells -quiet $part]]} {
    puts "error: the top netlist has no instance $part"
    exit 1
  }
}
read_spef $top_spef
foreach part $parts {
  read_spef -path $part $part_spef
}

set figures [open $out.figures w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
}
proc ps {value} {
  format %.1f $value
}

# Sign-off's modes hold scan_en by case analysis, which the flow's
# variable would lift.
set ::env(TLEE_SCAN_FREE) 0
set ::clock_tree_built 1

# The ports' budgets count from the top's register nearest the mean clock
# arrival, as at the top's own sign-off, where each partition is a block.
# Flat, the mean would take in the partitions' registers, and the ports
# would be timed against a register inside u_part2.
proc top_port_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^u_part\d/} [get_full_name $pin]]} {
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $arrivals]} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  figure port_reference_$clock "$nearest [ps $mean]"
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

set file [open $sdc]
set constraints [read $file]
close $file
set replaced [regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[top_port_reference \1]} constraints]
if {$replaced != 2} {
  puts "error: $sdc has $replaced port references where 2 were expected"
  exit 1
}
set file [open $out.sdc w]
puts $file $constraints
close $file
read_sdc $out.sdc
set_propagated_clock [all_clocks]

# The top's constraints name only its own macros' typical views. The
# partition's round-key macros take the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]


figure mode $mode
figure corner $corner
figure cells [llength [get_cells -hierarchical *]]
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
figure unannotated_drivers $unannotated

# whole design
figure setup_wns_ps [ps [expr {min(0.0, [worst_slack -max])}]]
figure setup_tns_ps [ps [total_negative_slack -max]]
figure hold_wns_ps [ps [expr {min(0.0, [worst_slack -min])}]]
figure hold_tns_ps [ps [total_negative_slack -min]]
figure setup_worst_ps [ps [worst_slack -max]]
figure hold_worst_ps [ps [worst_slack -min]]

# paths from and to the block's ports
source flow/reports/port_groups.tcl
port_group_slacks figure

# paths that enter or leave a partition instance
set boundary {}
foreach part $parts {
  set inputs [get_pins $part/* -filter "direction == input && name != clk"]
  set outputs [get_pins $part/* -filter "direction == output"]
  lappend boundary {*}$inputs {*}$outputs
  foreach {side pins} [list in $inputs out $outputs] {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        figure cross_${part}_${side}_$check "none"
        continue
      }
      set end [lindex $ends 0]
      figure cross_${part}_${side}_$check \
        "[ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    }
  }
}
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $out.cross_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $out.cross_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $out.hold.rpt

# Clock arrival at every rising-edge register, midway between the early
# and the late derate, by level and over all levels. Macros and clock
# gates are left out, as they are no registers of the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set level top
    regexp {^(u_part\d)/} [get_full_name $pin] -> level
    dict lappend arrivals $level [expr {($early + $late) / 2.0}]
    dict lappend arrivals all [expr {($early + $late) / 2.0}]
  }
  dict for {level times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure clock_${name}_$level "[llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]"
  }
}
report_clock_skew > $out.skew.rpt
report_clock_skew -hold >> $out.skew.rpt

close $figures
puts "flat timing $mode $corner written to $out.figures"
