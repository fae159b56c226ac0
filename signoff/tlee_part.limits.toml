# trelleborg-lee partition: limits from the specification
kind = "block"
kit = "asap7"

# planned cells of one partition at 7 round units: about 68,000; ceiling at twice that
cells = 136000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

# scan shift: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"

[limits]
# the partition's share of 2.4% at the workload's power (3% at 1.25 x peak); the top grid takes 1.8%
ir_drop_pct = 0.6

# the SRAMs keep the power of their Liberty views, 3.8 mW for each clock pin at 709 ps,
# which is above the 2.5 mW per macro that the specification assumes for IR analysis,
# so no [power] table adds to it

# the outline at 62% starting utilization, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 30260
