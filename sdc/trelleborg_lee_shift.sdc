# scan shift clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# port controller and fabric
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# functional ports keep their budgets
set ingress_in [get_ports {ig_valid ig_peer* ig_data* ig_slots* ig_last ig_close}]
set_input_delay {*}$core -max 320 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 320 [get_ports ig_ready]
set_output_delay {*}$core -min 0 [get_ports ig_ready]

# egress
set egress_out [get_ports {eg_valid eg_peer* eg_kind* eg_data*}]
set_output_delay {*}$core -max 355 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 355 [get_ports eg_credit]
set_input_delay {*}$core -min 0 [get_ports eg_credit]

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 640 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 640 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan, chains 0 to 3 on clk and chain 4 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2500 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 2500 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# rst_n enters through a two-flop synchronizer per region, at any time
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
# an asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# hresetn enters through its own two-flop synchronizer, at any time
set_max_delay -ignore_clock_latency 709 -from [get_ports hresetn]
# an asynchronous reset has no hold relation to hclk
set_false_path -hold -from [get_ports hresetn]

# command and load buffer into clk: the request is synchronized and the
# fields are held stable until it is acknowledged.
set_max_delay -ignore_clock_latency 709 -from [get_clocks hclk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# acknowledge and status into hclk: the handshake bits are synchronized and
# the status copy is held stable until it is taken.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk] -to [get_clocks hclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
