source flow/top/settings.tcl
set view_corner $::env(VIEW)
set lib_corner [dict get {slow SS typical TT fast FF} $view_corner]
set block_libs [list $part_views/tlee_part_$view_corner.lib]
source flow/common/open.tcl

read_db $out/final.odb
set ::clock_tree_built 1

# The view's constraints are the functional file without its driving cells
# and derates, which the chip's own drivers and derates stand for, as in
# the partition's views. scan_en stays free, so that the shift arcs are in
# the view as well.
set view_sdc $out/view_$view_corner.sdc
set source [open $sdc]
set filtered [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set ::env(TLEE_SCAN_FREE) 1
read_sdc $view_sdc
source $platform/setRC.tcl
read_spef $::env(VIEW_DIR)/${design}_$view_corner.spef

write_timing_model -library_name ${design}_$view_corner $::env(VIEW_DIR)/${design}_$view_corner.lib
