set design trelleborg_lee
set out $::env(FLOW_OUT)/$design
set netlist $::env(TOP_NETLIST)
set sdc sdc/trelleborg_lee_func.sdc
set macros {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set part_out $::env(PART_OUT)
set part_views $part_out/handoff
set block_lefs [list $part_views/tlee_part.lef]
set block_libs {}
set block_power {}
set lib_corner SS

# floorplan
set part_master tlee_part
set part_pattern {u_part(\d)}
set part_count 4
set east_strip 85.0
set north_band 45.36
set channel 4.32
set core_margin 1.08
set align_x 1.728
set align_y 2.16

# pins
set pin_layer M5
set pin_margin 2.0
set pin_view views/port_controller_pins.csv

# macros: register files in a row in the north band, east to west, and
# SRAMs down the east edge beside u_part0, north to south
set band_macros {
  {fakeregfile_64x64 *u_ctr_mem*}
  {fakeregfile_128x64 *u_staging*}
}
# The row spreads over the band, so that no pin edge faces the partitions'
# pins across a narrow gap. At 16 um apart the westmost pin edge stood
# 2.8 um from u_part0's east edge, and detailed routing left 696
# violations at two pin edges.
set band_gap 36.0
set strip_macros {
  {fakeram7_64x256 *u_iv_mem*}
  {fakeram7_64x256 *u_mask_mem*}
  {fakeram7_64x256 *u_hpow_mem0*}
  {fakeram7_64x256 *u_hpow_mem1*}
}
set macro_grid 0.048
set keepout 1.0

# Each SRAM has 521 pins along its 46.8 um west edge. A lane kept free of
# cells beside that edge, and a gap between SRAMs, leave the router room to
# fan the pins out; without them the edge asked for 140% of its tracks.
set strip_gap 6.0
set pin_lane 5.0

# memory pin edges against the M5 tracks (pitch 0.048 um, offset 0.012 um)
set pin_track_pitch 0.048
set pin_edge_offset 0.030

# Spine registers by name, and the partition beside which each sits. They
# are held in a column of the strip next to that partition's pins, which no
# other cell may enter.
set spine_width 12.0
set spine_stages {
  {{u_spine\.(?:down_(?:slot|valid)|text_stage)\\?\[\d\\?\]\\?\[(\d)} {$n - 1}}
  {{u_spine\.g_up\\?\[(\d)\\?\]\.(?:out|part)_(?:valid_)?line\\?\[0\\?\]} {$n}}
  {{u_spine\.g_up\\?\[(\d)\\?\]\.(?:out|part)_valid_line\$} {$n}}
  {{u_spine\.(?:g_kl|kl_line_valid)\\?\[(\d)} {3 - $n}}
  {{u_spine\.g_done\\?\[(\d)\\?\]\.done_line(?:\\?\[0\\?\]|\$)} {$n}}
}

# port registers held at their pins on the north edge: the credit register
# was placed 500 um from its pin and missed by 303 ps, and the ready flag
# 460 um from its pin, so that the path from ig_valid spent 266 ps in wire
# buffers and missed by 92 ps after repair at placement. Held there alone,
# its gates from ig_valid stayed 400 um south and the path missed by 161 ps,
# so they are held with it.
set port_registers {
  {eg_credit u_egress.credit_port*}
  {ig_ready u_ingress.ig_ready$_* ig_valid}
}
set port_box_size 8.0
# the ready flag's gates from ig_valid, at most this deep and this many
set port_path_depth 10
set port_path_cells 40

# The egress output registers are held in a strip along the north edge,
# over their pins. Placed beside the egress queue, up to 300 um from their
# pins, their slack followed whichever register a timer took as the ports'
# clock reference (flat -33.4 ps, sign-off +5.1 ps).
set edge_registers {^u_egress\.eg_(?:valid|peer|kind|data)(?:\\?\[\d+\\?\])?\$_}
set edge_strip 5.4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0}
set dense_macros {fakeregfile_64x64 fakeregfile_128x64}
set strap_macro_m5 {-width 0.12 -spacing 0.15 -pitch 0.54 -offset 1.0}
set strap_macro_m7 {-width 0.544 -spacing 1.1 -pitch 3.288 -offset 1.0}
set mesh_width 2.0
set mesh_pitch 6.25
set bump_pitch 50.0
set bump_pad 16.0

# drop estimate, fed at the bumps
set drop_sources [list VDD [list -vsrc $out/bumps_VDD.src] VSS [list -vsrc $out/bumps_VSS.src]]

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan. The netlist wires each clk chain through the partitions from
# u_part3 northwards, with a register between two of them. The chain is
# stitched on from u_part0's scan output south through the top's own clk
# flops to its port. The hclk chain runs from its port and back.
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
  {hclk scan_in[4] scan_out[4]}
}
set scan_band 10.0
set sync_first_stage {*.first$*}

# Longest hop of a chain between two pins, in um. It is under half the
# height of the die, so no hop can run from u_part0 or u_part1 to the
# south edge, and the hclk chain's hops from its ports (about 330 um) fit.
set scan_longest_hop 400.0

# placement, with the placer's timing weights raised, because the top's
# late paths run between units that the default weights left 200 to 500 um
# apart
set place_density 0.62
set place_timing {-timing_driven_net_weight_max 20 -timing_driven_nets_percentage 50}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# Scan enable is held low, as in sign-off's functional mode, while cells
# are spread and setup is repaired. Hold is repaired with it free.
set setup_held_low {scan_en}

# timing corners from the clock tree on, each with the partition's own view
set corners {slow SS fast FF}
set block_corner_libs [list slow $part_views/tlee_part_slow.lib fast $part_views/tlee_part_fast.lib]

# clock tree
set clock_wire_layer M5
set clock_max_skew 25

# timing repair, in ps
set setup_margin 0
set hold_margin 8

# ECO rounds take hold buffers off failing input port paths whose hold
# slack is at least this
set eco_hold_spare 20

# The sixth ECO round takes hold buffers off input port paths that come
# within port_setup_watch of setup at SS, while their hold at SS and FF
# keeps port_hold_keep, both as sign-off times them, in ps. Paths that
# stay near take the super-low threshold where hold allows.
set port_setup_watch 25.0
set port_hold_keep 10.0
# share of a cell's delay that a swap to the super-low threshold may take
set port_swap_loss 0.4

# global routing
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# fill, of each threshold, as a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# cells that the stage figures leave out
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
