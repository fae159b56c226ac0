source flow/reports/libraries.tcl

set level $::env(IR_LEVEL)
set database $::env(IR_DB)
set out $::env(IR_OUT)
set power_table $::env(IR_POWER)
require_file $database "database"
require_file $power_table "instance power"
read_db $database

set figures [open $out.figures w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
}

# each instance's power on the workload, as the sign-off power check gives it
set powers [dict create]
set file [open $power_table]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $file
if {[dict size $powers] == 0} {
  puts "error: $power_table holds no instance"
  exit 1
}
figure power_table $power_table

set part_w 0.0
if {$level eq "top"} {
  set part_power_file $::env(IR_PART_POWER)
  require_file $part_power_file "partition power"
  set file [open $part_power_file]
  set found [regexp {own_power_w (\S+)} [read $file] -> part_w]
  close $file
  if {!$found} {
    puts "error: $part_power_file gives no partition power"
    exit 1
  }
}

# Every SRAM draws the specification's 2.5 mW in place of its Liberty power,
# and each partition instance the power of the partition's own analysis.
set sram_w 2.5e-3
set own_w 0.0
set liberty_sram_w 0.0
set sram_count 0
set part_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq "tlee_part"} {
    set watts $part_w
    incr part_count
  } elseif {[$master isBlock]} {
    if {[dict exists $powers $name]} {
      set liberty_sram_w [expr {$liberty_sram_w + [dict get $powers $name]}]
    }
    set watts $sram_w
    set own_w [expr {$own_w + $watts}]
    incr sram_count
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    set own_w [expr {$own_w + $watts}]
  } else {
    continue
  }
  dict unset powers $name
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# a table of another netlist leaves instances with power unplaced
set unplaced 0
dict for {name watts} $powers {
  if {$watts > 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "error: $unplaced instances of $power_table that draw power are not in $database"
  exit 1
}
figure own_power_w [format %.6f $own_w]
figure power_w [format %.6f [expr {$own_w + $part_count * $part_w}]]
figure liberty_sram_w [format %.6f $liberty_sram_w]
figure sram_count $sram_count
figure part_count $part_count

# The platform gives M8 and M9 no resistance, which stops the analysis.
# They take the extraction rules' values.
if {$level eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Power at the typical corner (0.70 V), as sign-off takes it. The partition
# is fed on its M6 straps, where the top's M7 joins them, and the top at
# its bumps.
set supply_v 0.70
figure supply_v $supply_v
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {$level eq "part"} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $out.$net.csv
  } else {
    set bumps $::env(IR_BUMPS_$net)
    require_file $bumps "$net bumps"
    analyze_power_grid -net $net -vsrc $bumps -voltage_file $out.$net.csv
  }
}
close $figures
