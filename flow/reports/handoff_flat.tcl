source flow/reports/libraries.tcl

set views $::env(HANDOFF_DIR)
set part_views $::env(PART_HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set parts {u_part0 u_part1 u_part2 u_part3}
set top_spef $views/trelleborg_lee_$corner.spef
set part_spef $part_views/tlee_part_$corner.spef
set sdc $views/trelleborg_lee_func.sdc
foreach {path what} [list $views/trelleborg_lee.v "top netlist" $part_views/tlee_part.v "partition netlist" \
    $top_spef "top parasitics" $part_spef "partition parasitics" $sdc "functional constraints"] {
  require_file $path $what
}

set figures [open $out.figures w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "$name $value"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_corner_libraries $kit_corner

read_verilog $part_views/tlee_part.v
read_verilog $views/trelleborg_lee.v
link_design -hier trelleborg_lee
read_sdc $sdc
read_spef $top_spef
foreach part $parts {
  read_spef -path $part $part_spef
}

figure corner $corner
figure cells [llength [get_cells -hierarchical *]]
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
figure unannotated_drivers $unannotated
figure setup_worst_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_worst_ps [format %.1f [worst_slack -min]]

# the worst path from or to each port group, to set beside the timing view
set groups {
  ingress_in {in {ig_valid ig_peer* ig_data* ig_slots* ig_last ig_close}}
  ingress_out {out {ig_ready}}
  egress_out {out {eg_valid eg_peer* eg_kind* eg_data*}}
  egress_in {in {eg_credit}}
  ahb_in {in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}}
  ahb_out {out {ahb_hreadyout ahb_hresp ahb_hrdata*}}
}
dict for {group spec} $groups {
  lassign $spec side names
  set direction [expr {$side eq "in" ? "-from" : "-to"}]
  set row {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay $direction [get_ports $names] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set pin [expr {$side eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      lappend row [format "%.1f" [get_property $path slack]] [get_full_name $pin]
    } else {
      lappend row none -
    }
  }
  figure port_$group $row
}
close $figures
