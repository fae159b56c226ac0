set level $::env(MODE_LEVEL)
set mode $::env(MODE)
source flow/$level/settings.tcl
source flow/common/corners.tcl

read_db $out/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/final.spef
}

# The mode as sign-off reads it, with scan_en held. The port delays are
# written against the register that sign-off's mean-arrival procedure
# picks on this layout, so the file reads in any timer.
set ::env(TLEE_SCAN_FREE) 0
read_sdc sdc/${design}_$mode.sdc
write_sdc $::env(MODE_SDC)

# write_sdc names the loaded corner's library in every driving cell. The
# name is taken out, so that the file reads at any corner.
set file [open $::env(MODE_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $::env(MODE_SDC) w]
puts -nonewline $file $text
close $file
