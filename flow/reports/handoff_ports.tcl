source flow/reports/libraries.tcl

set views $::env(HANDOFF_DIR)
set out $::env(READBACK_OUT)
set corner $::env(READBACK_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set design trelleborg_lee
require_file $views/$design.lef "abstract"
require_file $views/$design.v "netlist"
require_file $views/${design}_$corner.lib "$corner timing view"

set figures [open $out.figures w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "$name $value"
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
figure lef_size_um [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
figure lef_signal_pins [llength $lef_pins]
figure lef_supply_pins [lsort $supply_pins]

# A wrapper with the netlist's own ports, each tied to the instance's pin
# of the same name.
set file [open $views/$design.v]
set header [read $file 20000]
close $file
regexp {module\s+\w+\s*\(([^;]*)\);} $header -> port_list
set ports [lmap port [split $port_list ,] {string trim $port}]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $header]
set wrapper [open $out.v w]
puts $wrapper "module handoff_user ([join $ports {, }]);"
foreach declaration $declarations {
  puts $wrapper $declaration
}
puts $wrapper " $design u_lee ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
figure netlist_ports [llength $ports]

# One corner a session. With the three views loaded as corners of one
# session, OpenROAD read the typical and fast arcs wrongly.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $views/${design}_$corner.lib
read_verilog $out.v
link_design handoff_user

# pins of the timing view against the abstract
set lib_pins [lmap pin [get_pins u_lee/*] {get_property $pin name}]
set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins || $pin in $supply_pins ? [continue] : $pin}}]
figure view_pins [llength $lib_pins]
figure pins_only_in_lef "[llength $only_lef] [lrange $only_lef 0 4]"
figure pins_only_in_view "[llength $only_lib] [lrange $only_lib 0 4]"

# the functional budgets of the Constraints document, at the wrapper's ports
create_clock -name clk -period 709 [get_ports clk]
create_clock -name hclk -period 1428 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set groups {
  ingress_in {clk 320 in {ig_valid ig_peer* ig_data* ig_slots* ig_last ig_close}}
  ingress_out {clk 320 out {ig_ready}}
  egress_out {clk 355 out {eg_valid eg_peer* eg_kind* eg_data*}}
  egress_in {clk 355 in {eg_credit}}
  ahb_in {hclk 640 in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}}
  ahb_out {hclk 640 out {ahb_hreadyout ahb_hresp ahb_hrdata*}}
  scan_in {clk 50 in {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}}
  scan_out {clk 50 out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}
dict for {group spec} $groups {
  lassign $spec clock budget side names
  if {$side eq "in"} {
    set_input_delay -clock $clock -max $budget [get_ports $names]
    set_input_delay -clock $clock -min 0 [get_ports $names]
  } else {
    set_output_delay -clock $clock -max $budget [get_ports $names]
    set_output_delay -clock $clock -min 0 [get_ports $names]
  }
}

# worst slack of each group, setup and hold
figure corner $corner
dict for {group spec} $groups {
  lassign $spec clock budget side names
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
figure worst [format "setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
close $figures
