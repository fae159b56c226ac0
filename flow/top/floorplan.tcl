source flow/top/settings.tcl
source flow/common/open.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design

swap_scan_flops scan_en

# The partitions stack down the west side and the east strip takes the
# rest of the width. Above the partitions a band holds the ingress and
# egress and lets the north buses turn east. Each partition, the first one
# too, may drop by one alignment step, so the stack leaves room for that.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set part [$db findMaster $part_master]
set part_width [expr {[$part getWidth] / double($dbu)}]
set part_height [expr {[$part getHeight] / double($dbu)}]
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_width [expr {$part_width + $east_strip}]
set core_height [expr {$north_band + $part_count * ($part_height + $align_y) + ($part_count - 1) * $channel}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: partition %.2f x %.2f um, core %.2f x %.2f um" \
  $part_width $part_height [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

write_db $out/floorplan.odb
write_def $out/floorplan.def
