rtl/tlee_pkg.sv
rtl/tlee_icg.sv
rtl/tlee_sync.sv
rtl/tlee_ram_256x128.sv
rtl/tlee_ram7_64x256.sv
rtl/tlee_regfile_64x64.sv
rtl/tlee_regfile_128x64.sv
rtl/tlee_sbox.sv
rtl/tlee_mixcolumns.sv
rtl/tlee_round_unit.sv
rtl/tlee_ring.sv
rtl/tlee_gf_mult.sv
rtl/tlee_ghash_lane.sv
rtl/tlee_part.sv
rtl/tlee_ahb.sv
rtl/tlee_cmd_cross.sv
rtl/tlee_status_cross.sv
rtl/tlee_keyload.sv
rtl/tlee_fabric.sv
rtl/tlee_ingress.sv
rtl/tlee_staging.sv
rtl/tlee_packer.sv
rtl/tlee_ctrblk.sv
rtl/tlee_spine.sv
rtl/tlee_final.sv
rtl/tlee_egress.sv
rtl/trelleborg_lee.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/models/fakeregfile_64x64.sv
tb/tlee_tb_ref.sv
tb/tlee_tb_peer.sv
tb/tlee_tb.sv
