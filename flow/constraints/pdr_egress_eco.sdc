# Cross-clock margins of the partition for the top's clock trunks, read by the timing ECO alone
#
# At the top, clk_core, clk_half and clk_quarter reach the partition's pins through trunks of
# their own, about 1.5 ns long at the slow corner, which the 5% derates time late on one side
# of a path and early on the other. The partition's own constraints see the three pins at
# one time. On the final layouts of run records r21 and r22 (make flat-timing), cross-clock
# paths inside the partitions read 0.33 ns worse at slow and 0.13 ns worse at fast than the
# partition alone: setup from clk_half into clk_core -0.231 ns, hold from clk_core into
# clk_half -0.084 ns. The ECO repairs the partition's cross-clock paths with these margins in
# place of the simple uncertainties, so that the top's flat timing holds; the partition's
# sign-off keeps its own constraints.

# Setup: the simple uncertainty of the capturing clock and 0.25 ns
foreach {from to} {clk_half clk_core clk_quarter clk_core clk_core clk_half clk_quarter clk_half
                   clk_core clk_quarter clk_half clk_quarter} {
  set base [dict get {clk_core 0.2143 clk_half 0.4286 clk_quarter 0.8572} $to]
  set_clock_uncertainty -setup [expr {$base + 0.25}] -from [get_clocks $from] -to [get_clocks $to]
}

# Hold: 0.15 ns into the divided clocks from clk_core, where the flat hold misses stand, and
# 0.10 ns for every other pair. With 0.30 ns and 0.15 ns the first pass put 1,267 hold buffers
# into the partition and global routing stopped on congestion (GRT-0232); the top's clk_core
# trunk, one buffer longer, took the rest of the slow corner's hold miss (make flat-timing
# with r21's partition: hold at slow -0.081 to +0.003 ns, at fast -0.084 to -0.042 ns).
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks {clk_half clk_quarter}]
foreach {from to} {clk_half clk_core clk_quarter clk_core clk_half clk_quarter clk_quarter clk_half} {
  set_clock_uncertainty -hold 0.10 -from [get_clocks $from] -to [get_clocks $to]
}
