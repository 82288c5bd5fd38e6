# Egress partition clock trees, compact variant: insertion and spread of clk_core
#
# Sourced by compact/clock.tcl once the tree builder is done, ahead of the divided clocks'
# matching, which then follows clk_core's new mean. Three steps, each named in the
# specification's tree plan (Clocking, Clock trees of the compact variant):
#   1. port buffers (CLOCK_PORT_BUFFERS): a clock pin on the north edge reaches its tree's root
#      in the middle of the partition over about 900 um, which the pin's driver alone drove in
#      0.69 ns at slow on r32's layout;
#   2. sizing: a tree buffer that drives more than CLOCK_UPSIZE_CAP of estimated load becomes a
#      CLOCK_UPSIZE_CELL, since such nets are the long branches of the upper levels;
#   3. padding: from the port down, a small CLOCK_PAD_CELL ahead of the highest cell whose whole
#      subtree is clocked more than CLOCK_SPREAD_TARGET before the late end of clk_core's
#      arrivals (their CLOCK_LATE_QUANTILE), in rounds, so that the registers of the clock
#      arrive within that window.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Driver instance of a net, or "" for a port
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Put a new buffer of master $master between a net and some of its loads
proc balance_insert {master name loads net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  return $buffer
}

# 1. Port buffers
# Each clock's pin gets one; the divided clocks' delay stages then go between the pin and it.
set port_master [[ord::get_db] findMaster $::env(CLOCK_UPSIZE_CELL)]
foreach clock $::env(CLOCK_PORT_BUFFERS) {
  set port_net [$block findNet $clock]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax]) - 20 * $dbu}]
  balance_insert $port_master clock_port_$clock [$port_net getITerms] $port_net $x $y
  utl::info FLW 150 "$clock: port buffer $::env(CLOCK_UPSIZE_CELL) at the pin"
}

# Input capacitance of a pin in pF, from the slow corner's Liberty
proc balance_pin_cap {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::balance_caps($key)]} {
    set pins [get_lib_pins -quiet */$key]
    set ::balance_caps($key) [expr {[llength $pins] ? [get_property [lindex $pins 0] capacitance] : 0.005}]
  }
  return $::balance_caps($key)
}

# 2. Sizing by load
# The load is estimated as the pins' capacitance plus 0.2 fF per micrometre of the net's
# half perimeter, the fitted wire capacitance of Metal3 to Metal5 (flow/lib/wire_rc.tcl).
set big [[ord::get_db] findMaster $::env(CLOCK_UPSIZE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
  if {[[$inst getMaster] getName] eq $::env(CLOCK_UPSIZE_CELL)} continue
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} continue
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$out getITerms] {
    lassign [$iterm getAvgXY] found ix iy
    lappend xs $ix
    lappend ys $iy
    if {[$iterm isInputSignal]} {
      set pins [expr {$pins + [balance_pin_cap $iterm]}]
    }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {$pins + 0.0002 * $hpwl}]
  if {$load > $::env(CLOCK_UPSIZE_CAP)} {
    $inst swapMaster $big
    incr resized
  }
}
utl::info FLW 151 "clock buffers sized up to $::env(CLOCK_UPSIZE_CELL) by load: $resized"
detailed_placement

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set pads 0

# Arrivals of clk_core at each register clock pin, by odb pin
proc balance_arrivals {} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {"clk_core" ni [lmap c [get_property $pin clocks] { get_name $c }]} continue
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The clock cells below a net, and the earliest and latest register under each
# A node is a cell that drives a clock net: a tree, port or pad buffer, or a clock gate.
proc balance_walk {net arrivals} {
  upvar #0 balance_min lo balance_max hi balance_children children
  set net_lo 1e9
  set net_hi -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $arrivals $iterm]} {
      set a [dict get $arrivals $iterm]
      set net_lo [expr {min($net_lo, $a)}]
      set net_hi [expr {max($net_hi, $a)}]
      continue
    }
    set inst [$iterm getInst]
    set out ""
    foreach o [$inst getITerms] {
      if {[$o isOutputSignal] && [$o getNet] ne "NULL" && [[$o getNet] getSigType] eq "CLOCK"} { set out [$o getNet] }
    }
    if {$out eq ""} continue
    lassign [balance_walk $out $arrivals] child_lo child_hi
    if {$child_lo > $child_hi} continue
    set lo($inst) $child_lo
    set hi($inst) $child_hi
    lappend children($net) [list $inst $iterm]
    set net_lo [expr {min($net_lo, $child_lo)}]
    set net_hi [expr {max($net_hi, $child_hi)}]
  }
  return [list $net_lo $net_hi]
}

# 3. Padding of early subtrees
# The window is set once, from the arrivals before padding. Each round walks the tree from the
# port down and puts one small buffer ahead of the highest cell whose whole subtree is below
# the floor by more than half a stage and has a stage of room under the late end; below such a
# cell nothing is added in that round. Rounds repeat on the new arrivals, so no subtree
# overshoots by more than one stage, and shared branches take one buffer for all their leaves.
estimate_parasitics -placement
set arrivals [balance_arrivals]
set all [lsort -real [dict values $arrivals]]
set count [llength $all]
set late [lindex $all [expr {int($::env(CLOCK_LATE_QUANTILE) * ($count - 1))}]]
set floor [expr {$late - $::env(CLOCK_SPREAD_TARGET)}]
set step $::env(CLOCK_PAD_STEP)
utl::info FLW 152 [format "clk_core before padding: %d registers %.3f to %.3f ns, late end %.3f ns, floor %.3f ns" \
  $count [lindex $all 0] [lindex $all end] $late $floor]
set root [[[$block findInst clock_port_clk_core] findITerm X] getNet]
for {set round 1} {$round <= $::env(CLOCK_PAD_ROUNDS)} {incr round} {
  array unset ::balance_min
  array unset ::balance_max
  array unset ::balance_children
  balance_walk $root $arrivals
  set added 0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![info exists ::balance_children($net)]} continue
    foreach child $::balance_children($net) {
      lassign $child inst iterm
      set need [expr {$floor - $::balance_min($inst)}]
      set room [expr {$late - $::balance_max($inst)}]
      if {$need > $step / 2.0 && $room >= $step / 2.0} {
        lassign [$inst getLocation] x y
        balance_insert $pad_master clock_pad_${pads} [list $iterm] $net $x $y
        incr pads
        incr added
      } elseif {$need > $step / 2.0} {
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend queue [$o getNet] }
        }
      }
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [balance_arrivals]
  set all [lsort -real [dict values $arrivals]]
  utl::info FLW 153 [format "clk_core round %d: %d pad buffers, registers %.3f to %.3f ns" \
    $round $added [lindex $all 0] [lindex $all end]]
}
utl::info FLW 154 "clk_core: $pads pad buffers of $::env(CLOCK_PAD_CELL)"
