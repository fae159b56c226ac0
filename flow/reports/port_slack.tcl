source flow/top/settings.tcl
source flow/common/corners.tcl

# the routed top as the flow's own repair rounds time it
set db_path $::env(PORT_DB)
set out $::env(PORT_OUT)
if {![file exists $db_path]} {
  puts "error: no routed database $db_path"
  exit 1
}
read_db $db_path
set ::env(TLEE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The SDC's reference for the ports, one register for all corners here,
# where sign-off picks one at each corner.
set reference [dict get [at_mean_arrival clk] -reference_pin]

source flow/reports/port_groups.tcl
dict for {corner kit_corner} $corners {
  set figures [open $out.$kit_corner.figures w]
  proc emit {name value} "puts $figures \"\$name \$value\""
  emit port_reference_clk [get_full_name $reference]
  port_group_slacks emit -corner $corner
  close $figures
}
puts "port slack written to $out.*.figures"
