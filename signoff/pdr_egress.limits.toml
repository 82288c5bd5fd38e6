# Egress partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 18,000-cell estimate, as a ceiling
cells = 36000

# the partition's share of the 3% static drop; the top holds 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: the partition's core sized for 54% utilization beside its three SRAMs
[[goal]]
figure = "die_area_um2"
max = 1660000
