# trelleborg-lee top level: limits from the specification
kind = "block"
kit = "asap7"

# planned own cells of the top (partitions are hardened blocks): about 54,000; ceiling at twice that
cells = 108000

[timing]
# crossings between clk and hclk: at most one core period
max_delay_ns = 0.709

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.025]

# scan shift: 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress: the transaction layer is adjacent
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# egress: the link layer lies at the port controller's far side; the credit return comes from there too
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[limits]
# 3% at 1.25 x peak-workload power is 2.4% at the workload's power (static drop is linear in current);
# the top grid's share is 1.8%, the partition's 0.6%, from the drops measured on the first routed layouts
ir_drop_pct = 1.8

# the SRAMs keep the power of their Liberty views, 3.8 mW for each clock pin at 709 ps,
# which is above the 2.5 mW per macro that the specification assumes for IR analysis,
# so no [power] table adds to it

# the outline at RTL freeze: four partitions at 62% starting utilization, channels and the east strip
[[goal]]
figure = "die_area_um2"
max = 208920

# a sustained one beat per cycle at 7 round units, in the peak workload
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# the configured size sustains its own ideal rate: one beat every ceil(14/units)/2 cycles
[[goal]]
figure = "beat_rate_vs_ideal"
value = "bench_beats_per_kcycle * bench_slot_interval / 2000.0"
min = 0.999
