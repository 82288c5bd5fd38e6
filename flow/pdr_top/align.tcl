# Delay of the top's local trees to the partitions' insertion

# The trunks bring each clock to the four partitions' pins together, and each partition's
# registers see it after the insertion that its view gives. The top's own registers hang on
# the trunks behind taps, and delay cells ahead of each tap bring the mean arrival of its
# registers to that of the partitions' clk_core registers, for every clock. This step shrinks
# as the partition's trees approach one target latency, and it is the only place where the
# top waits for the partition.
#
# The r13 views give 2.361, 2.061 and 1.930 ns for the three trees. With each of the top's
# clocks taken to its own, the top's clk_half registers stood 0.96 ns from clk_core registers
# that they exchange data with (limit 0.5), and missed hold into the table SRAMs by 0.07 ns.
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
proc partition_arrival {clock} {
  set total 0.0
  set pins [get_pins u_egress_*/$clock]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $::partition_insertion($clock)}]
}

# Return the clock pins of the registers and SRAMs below a net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[string match sg13g2_* $master] && ![string match sg13g2_antenna* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match RM_* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Return the mean arrival at the registers below a tap
proc tap_arrival {tap_net} {
  set block [ord::get_db_block]
  set sinks [tree_sinks [$block findNet $tap_net]]
  set total 0.0
  foreach name $sinks {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [list [expr {$total / max(1, [llength $sinks])}] [llength $sinks]]
}

# Put delay cells ahead of each tap until its registers meet the partitions' mean arrival
# Long delay cells take the bulk, and short ones the rest. The first goes on a trunk net,
# which is held against the repairs only.
foreach entry $::trunk_taps {
  lassign $entry clock tap tap_net
  set inst [$block findInst $tap]
  set steps {}
  while {[llength $steps] < 20} {
    estimate_parasitics -placement
    lassign [tap_arrival $tap_net] arrival count
    set gap [expr {[partition_arrival clk_core] - $arrival}]
    if {$gap < $::env(TRUNK_MATCH_TOLERANCE)} break
    set cell [expr {$gap > $::env(TRUNK_LONG_DELAY) ? $::env(TRUNK_DELAY_CELL) : $::env(TRUNK_SHORT_CELL)}]
    set feed [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net [$feed getName] -load_pins [list $tap/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${tap}_delay_[llength $steps] -net_name ${tap}_delayed_[llength $steps]
    $feed setDoNotTouch $held
    lappend steps $cell
  }
  puts [format "Delayed %s by %d cells, %.3f ns short of the partitions' registers on %d sinks" \
    $tap [llength $steps] $gap $count]
}
global_connect
