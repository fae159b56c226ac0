# usage: gatesyn tools/synth_unit.tcl TOP NETLIST STAGES_DIR SOURCES..
# one module and what it holds, at SS, with the rules of the levels' synthesis
set top [lindex $argv 0]
set out [lindex $argv 1]
set stages [lindex $argv 2]
set sources [lrange $argv 3 end]
set_thread_count 4
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*.lib*]]
}
# macros last, as their views are in ns
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
create_clock -name clk -period 709 [get_ports clk]
synthesize -stages $stages
write_netlist $out
