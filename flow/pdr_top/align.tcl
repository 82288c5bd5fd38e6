# Clock alignment at the partitions' registers

# The tree builder balances each clock on its own. The partitions' core clock tree is deeper
# than their divided clock trees, so the divided clocks would reach the registers that
# exchange data with the core clock's some tenths of a nanosecond early, at both levels.
# Buffers after a divided clock's gate delay its whole tree, the partitions' pins with it,
# until its mean arrival at the partitions' registers is within a buffer's delay of the core
# clock's.
#
# With the partition's clk_half tree delayed inside it (run record r13), its view gives 2.361,
# 2.061 and 1.930 ns for the three clocks, and this takes 0.3 to 0.4 ns at the pins. Aligning
# the pins alone left the top's clk_half port registers 0.66 ns ahead of the mean in shift and
# the egress outputs 0.42 ns short of hold in shift (a stopped sign-off run in run record r14).
set block [ord::get_db_block]

# Read each clock pin's insertion from the partition's slow view
set view ""
foreach liberty $::env(SLOW_LIB_FILES) {
  if {[string match *pdr_egress_slow.lib $liberty]} {
    set view $liberty
  }
}
if {$view eq ""} {
  utl::error FLW 240 "no slow view of the partition among SLOW_LIB_FILES"
}
set channel [open $view]
set text [read $channel]
close $channel
foreach clock {clk_core clk_half clk_quarter} {
  if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> insertion]} {
    utl::error FLW 241 "no clock tree arc for $clock in $view"
  }
  set ::partition_insertion($clock) $insertion
}

# Return the mean arrival of a clock at the partitions' registers
proc register_arrival {clock} {
  set total 0.0
  set pins [get_pins u_egress_*/$clock]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $::partition_insertion($clock)}]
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
    set gap [expr {[register_arrival clk_core] - [register_arrival $clock]}]
    if {$gap < 0.06 || $step >= 20} break
    delay_clock $block $clock [incr step]
  }
  puts [format "Delayed %s by %d buffers, %.3f ns from clk_core at the partitions' registers" $clock $step $gap]
}
global_connect
