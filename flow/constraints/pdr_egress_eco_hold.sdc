# Cross-clock margins of the partition's hold pass, read by the timing ECO alone
#
# The round and its final pass repair with the margins of pdr_egress_eco.sdc. On the final
# layouts of run record r27 (make flat-timing at fast), the scan hops that leave clk_quarter
# registers still read -0.014 ns into clk_half and +0.006 ns into clk_core, because the top
# brings clk_quarter to the pins up to 0.117 ns ahead of clk_half and 0.113 ns ahead of
# clk_core. The top's clk_core trunk also gains a trim buffer, which moves clk_core about
# 0.05 ns later at fast, against the 0.521 ns between clk_core and clk_quarter registers
# that make clock-tree reported at slow. The hold pass repairs the paths out of clk_quarter
# with 0.10 ns more, and the paths from clk_half into clk_core with 0.02 ns more.

# Setup: the simple uncertainty of the capturing clock and 0.25 ns
foreach {from to} {clk_half clk_core clk_quarter clk_core clk_core clk_half clk_quarter clk_half
                   clk_core clk_quarter clk_half clk_quarter} {
  set base [dict get {clk_core 0.2143 clk_half 0.4286 clk_quarter 0.8572} $to]
  set_clock_uncertainty -setup [expr {$base + 0.25}] -from [get_clocks $from] -to [get_clocks $to]
}

# Hold: as in the round, with more out of clk_quarter and from clk_half into clk_core
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks {clk_half clk_quarter}]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_quarter] -to [get_clocks {clk_core clk_half}]
set_clock_uncertainty -hold 0.12 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.10 -from [get_clocks clk_half] -to [get_clocks clk_quarter]
