# Figures of a stage, one per line, for the run table. Cells count
# without taps, fillers and macros, and the threshold share is taken
# over those cells.
proc stage_report {stage} {
  global out corners physical_cells
  set block [ord::get_db_block]
  set dir $out/reports
  file mkdir $dir

  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical_cells [$master getName]] >= 0} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set summary [open $dir/${stage}_summary.txt w]
  puts $summary "stage $stage"
  puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  foreach corner [dict keys $corners] {
    puts $summary [format "setup_worst_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "hold_worst_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
  puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]

  # The flow leaves scan enable free. Sign-off's functional mode holds it
  # low, and so do these figures.
  set_case_analysis 0 [get_ports scan_en]
  puts $summary [format "func_setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
  puts $summary [format "func_setup_tns_ps %.1f" [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $dir/${stage}_setup_func.rpt
  unset_case_analysis [get_ports scan_en]

  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.0f" $area]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $summary

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $dir/${stage}_setup.rpt
  foreach corner [dict keys $corners] {
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded > $dir/${stage}_hold_$corner.rpt
  }
  report_clock_skew > $dir/${stage}_clock.rpt
  report_clock_skew -hold >> $dir/${stage}_clock.rpt
  report_clock_latency >> $dir/${stage}_clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_limits.rpt
  report_design_area > $dir/${stage}_area.rpt
  report_cell_usage -verbose >> $dir/${stage}_area.rpt

  puts [read [set file [open $dir/${stage}_summary.txt]]]
  close $file
}
