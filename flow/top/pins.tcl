source flow/top/settings.tcl
source flow/common/open.tcl
source flow/common/pins.tcl

read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

# North edge: ingress and egress in the port controller's order, then the
# core clock and reset at the east end.
set north {}
set view [open $pin_view]
foreach line [split [read $view] \n] {
  if {[regexp {^\d+,(\S+)$} $line -> port]} {
    lappend north $port
  }
}
close $view
lappend north clk rst_n
place_pin_row $north $pin_layer top $die_north [expr {$die_west + $pin_margin}] [expr {$die_east - $pin_margin}]

# South edge, under the east strip: AHB-Lite, then fabric clock, reset and scan
set south [ordered_ports {ahb_* hclk hresetn scan_en scan_in* scan_out*}]
set strip_west [expr {$die_east - $east_strip}]
place_pin_row $south $pin_layer bottom $die_south [expr {$strip_west + $pin_margin}] [expr {$die_east - $pin_margin}]

require_all_pins_placed

write_db $out/pins.odb
write_def $out/pins.def
