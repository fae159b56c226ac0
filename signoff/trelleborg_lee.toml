include = ["signoff/trelleborg_lee.limits.toml", "signoff/trelleborg_lee_bumps.toml"]
design = "designs/trelleborg_lee.json"
patience = 3

[vars]
flow = "build/pnr/trelleborg_lee"
part = "build/pnr/tlee_part/handoff"
part_views = "build/pnr/tlee_part/handoff"

[files]
synth = "build/synth/trelleborg_lee/trelleborg_lee.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trelleborg_lee_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trelleborg_lee_shift.sdc"]

# port budgets beside the specification's, which are for the functional
# mode. Scan shift keeps the functional budgets, and the scan ports get
# a token 50 ps in the functional mode, where nothing samples them.
[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "tlee_part"
lef = "$part/tlee_part.lef"
gds = "$part/tlee_part.gds"
lib = { slow = "$part_views/tlee_part_slow.lib", typical = "$part_views/tlee_part_typical.lib", fast = "$part_views/tlee_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at both edges, through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset, asynchronous at both edges, through its own two-flop synchronizer"

# command from hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_cmd_cross.request"]
reason = "command request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_cmd_cross.acknowledge", "u_fabric.u_cmd_cross.active", "u_fabric.u_cmd_cross.core_down"]
reason = "acknowledge, busy and core state back to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_ahb.cmd_target", "u_fabric.u_ahb.cmd_round", "u_fabric.u_ahb.cmd_peer", "u_fabric.u_ahb.load_words*"]
reason = "command fields and load buffer, held stable while the request is high and copied on clk once it is synchronized"

# status from clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_status_cross.snapshot_request"]
reason = "status round request"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_status_cross.snapshot_ack"]
reason = "status round acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_status_cross.captured"]
reason = "status snapshot, held stable from capture until the hclk copy has taken it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops in the layout flow, and the top's own flops are stitched into the chains that the RTL wires through the partitions, between u_part0 and scan_out"

# power over the workload's steady state, which its run marks
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# AHB-Lite fields that the slave does not need
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with ERROR: every access completes with OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken beat by beat and protection is not checked, as the interface states; a transfer is NONSEQ or SEQ exactly when ahb_htrans[1] is high, so bit 0 is not needed"
