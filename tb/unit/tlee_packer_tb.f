../../rtl/tlee_pkg.sv
../../rtl/tlee_packer.sv
tlee_packer_tb.sv
