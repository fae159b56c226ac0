source flow/reports/libraries.tcl

set level $::env(IR_LEVEL)
set database $::env(IR_DB)
set out $::env(IR_OUT)
set sram_mw 2.5
set supply_v 0.70
require_file $database "database"

# Power at the typical corner (0.70 V), as sign-off takes it
read_corner_libraries TT
if {$level eq "top"} {
  set part_power_file $::env(IR_PART_POWER)
  require_file $part_power_file "partition power"
  require_file $::env(IR_PART_VIEW) "partition timing view"
  read_liberty $::env(IR_PART_VIEW)
}
read_db $database

set figures [open $out.figures w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
}

set design [dict get {part tlee_part top trelleborg_lee} $level]
set ::env(TLEE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc sdc/${design}_func.sdc

# The top has extracted parasitics only once it is routed
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  require_file $::env(IR_SPEF) "parasitics"
  read_spef $::env(IR_SPEF)
  figure parasitics "extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  figure parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, which stops the analysis.
# They take the extraction rules' values.
if {$level eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# No final netlist has passed the workload yet, so activity is
# vectorless: half the clock rate on every net, the rate at which the
# round units toggle at peak.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5
figure activity "vectorless 0.5"

# SRAMs at the estimate, each partition instance at its own figure
set part_w 0.0
if {$level eq "top"} {
  set file [open $part_power_file]
  set found [regexp {own_power_w (\S+)} [read $file] -> part_w]
  close $file
  if {!$found} {
    puts "error: $part_power_file gives no partition power"
    exit 1
  }
}
set sram_count 0
set part_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "tlee_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $part_w
    incr part_count
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
    incr sram_count
  }
}

# The level's own power, with the SRAMs' Liberty power replaced by the
# estimate. The partition views carry no power.
report_power > $out.power.rpt
set file [open $out.power.rpt]
set text [read $file]
close $file
regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_w
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w
set own_w [expr {$total_w - $macro_w + $sram_count * $sram_mw * 1e-3}]
figure own_power_w [format %.6f $own_w]
figure power_w [format %.6f [expr {$own_w + $part_count * $part_w}]]
figure sram_count $sram_count
figure part_count $part_count

# The partition is fed on its M6 straps, where the top's M7 joins them,
# and the top at its bumps.
figure supply_v $supply_v
foreach net {VDD VSS} {
  if {$level eq "part"} {
    set sources {-source_type STRAPS}
  } else {
    set bumps $::env(IR_BUMPS_$net)
    require_file $bumps "$net bumps"
    set sources [list -vsrc $bumps]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $out.$net.csv
}
close $figures
