# Top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: twice the 11,000-cell estimate, as a ceiling
cells = 22000

# the top's share of the 3% static drop; each partition holds 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks: setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142857
uncertainty_ns = [0.05, 0.214286]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 14.285714
uncertainty_ns = [0.05, 0.428571]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 28.571429
uncertainty_ns = [0.05, 0.857143]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# ingress stream and network time
[[timing.port]]
name = ["ingress_*", "net_time*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# divider sync pulse from the SoC clock controller
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 2.9]

# egress links to the bus controller cluster
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 14.3]
output_ns = [0.0, 14.3]

# AXI4-Lite register port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.9]
output_ns = [0.0, 7.9]

# drive and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained 64-byte workload: core cycles per PDU at the ingress
[[goal]]
figure = "bench_cycles_per_pdu"
max = 8.0

# last ingress word accepted to descriptor eligible, worst case seen
[[goal]]
figure = "bench_enqueue_latency_cycles"
max = 10

# outline at RTL freeze: four partitions in a row on the south edge, 40 um channels, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 13300000
