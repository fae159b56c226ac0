source flow/top/settings.tcl
source flow/common/open.tcl

read_db $out/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Bumps on a square pitch over the whole die, as many as fit with their
# pads inside it, centred, VDD and VSS alternating in both directions.
# Under every bump pad the mesh has a strap of each net, half a strap pitch
# apart.
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set half [expr {$mesh_pitch / 2}]
set mesh_spacing [expr {$half - $mesh_width}]
set m9_offset [expr {fmod($bump_x - $half / 2 - $core_west + $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $half / 2 - $core_south + $mesh_pitch, $mesh_pitch)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the top's own cells, M7 straps over the
# whole die, and the M8 and M9 mesh under the bumps. The via pitches keep
# the cuts of M6 to M7 and of M8 to M9 at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps join their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master -halo $keepout
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Register files: their own M5 straps, close enough that each M4 rail of
# the macro gets a cut every strap pitch, and M7 straps over each, since
# the core's M7 pitch is wider than a register file. Crossed by the core's
# three M5 straps only, the rails left the north-east register file 8 mV
# above the cells beside it.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $dense_macros -halo [expr {$keepout / 2}]
add_pdn_stripe -grid register_files -layer M5 {*}$strap_macro_m5
add_pdn_stripe -grid register_files -layer M7 {*}$strap_macro_m7
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

# memories: the M5 straps cross their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $keepout
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $out/grid.odb
write_def $out/grid.def

# Feed points for the IR analysis: under each bump, points along the M9
# strap of the bump's net, on the pad. The drop estimate takes the bumps
# themselves.
set points [open $out/bumps.csv w]
puts $points "net,layer,x,y"
set sources(VDD) [open $out/bumps_VDD.src w]
set sources(VSS) [open $out/bumps_VSS.src w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set y [expr {$bump_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set strap [expr {$x - $half / 2}]
    } else {
      set net VSS
      set strap [expr {$x + $half / 2}]
    }
    foreach step {-0.375 -0.125 0.125 0.375} {
      puts $points [format "%s,M9,%.3f,%.3f" $net $strap [expr {$y + $step * $bump_pad}]]
    }
    puts $sources($net) [format "%.3f,%.3f,%.1f,%s" $x $y $bump_pad [expr {$net eq "VDD" ? 0.7 : 0.0}]]
  }
}
close $points
close $sources(VDD)
close $sources(VSS)
