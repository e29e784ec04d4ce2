# 1.0 GHz speed grade of the same slice: same outline, pins and function
kind = "block"
kit = "asap7"
cells = 28000

# core and register-bus clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# credits ahead of port data, since the first match binds
[[timing.port]]
name = "*_credit*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# half of the 3% budget, the rest is the partitions'
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# lowest egress rate over the eight ports in the sustained workload
[[goal]]
figure = "bench_port_gbps"
min = 64.0

# outline as in the 900 MHz grade: the four ingress partitions and three channels of at
# most 12 um across, 483.552 x 166.86 um
[[goal]]
figure = "die_area_um2"
max = 80685.49
