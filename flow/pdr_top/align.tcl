# Clock alignment at the partitions' clock pins

# The tree builder balances each clock on its own, and the divided clocks' trees are shallower
# than the core clock's, so their pins at the partitions are reached some tenths of a
# nanosecond early. A partition is signed off with its three clock pins at one arrival, and
# its own trees carry its cross-domain paths from there. Buffers after a divided clock's gate
# delay its whole tree until its mean arrival at the partitions' pins is within a buffer's
# delay of the core clock's.
#
# These pins were first aligned on the insertion that the partition's view gives each clock
# (2.386 ns for clk_core against 1.013 and 1.572 ns), which put the divided clocks' pins 1.37 ns
# (clk_half, 18 buffers) and 0.81 ns (clk_quarter, 15 buffers) after the core pins. Flat timing
# then missed hold by 1.3 ns inside a partition, from a core register into a quarter register
# (run records r09, r10), a path that the partition's own sign-off times with equal pins.
set block [ord::get_db_block]

# Return the mean arrival of a clock at the partitions' pins
proc pin_arrival {clock} {
  set total 0.0
  set pins [get_pins u_egress_*/$clock]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put a buffer between a clock's gate and everything that the gate drives
proc delay_clock {block clock step} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set gate [$block findInst [get_full_name [get_cells -of_objects $source]]]
  set root [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$root getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_align_$step -net_name ${clock}_aligned_$step
}

foreach clock {clk_half clk_quarter} {
  set step 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[pin_arrival clk_core] - [pin_arrival $clock]}]
    if {$gap < 0.06 || $step >= 20} break
    delay_clock $block $clock [incr step]
  }
  puts [format "Delayed %s by %d buffers, %.3f ns from clk_core at the partitions' pins" $clock $step $gap]
}
global_connect
