# Clock arrival at the partitions against the top's registers

# Report each clock's latency and skew, the partitions' own insertion included
foreach clock {clk_core clk_half clk_quarter} {
  report_clock_latency -clocks $clock -include_internal_latency -digits 3
}
report_clock_skew -setup -include_internal_latency -digits 3
report_clock_skew -hold -include_internal_latency -digits 3
