# Floorplan and scan targets of the placed partition

set failures 0
set utilization_target 54.0
set utilization_margin 10.0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Read the flow's settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Read the placed partition
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the placed partition with $::env(EDIT)"
  source $::env(EDIT)
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the SRAMs by master
set payload {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x48_* $master]} {
    set descriptor $inst
    lappend srams $inst
  } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
    lappend payload $inst
    lappend srams $inst
  }
}
if {![info exists descriptor] || [llength $payload] != 2} {
  fail "the partition must hold one descriptor SRAM and two payload SRAMs"
  exit 1
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload] bank_0 bank_1

# Check utilization
# Standard cells over the core less the SRAMs must stay at or below the routed target, and
# within the margin that the clock trees and later repair take up.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach sram $srams {
  set free_area [expr {$free_area - double([[$sram getMaster] getWidth]) * [[$sram getMaster] getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set utilization_text [format %.1f $utilization]
if {$utilization > $utilization_target || $utilization < $utilization_target - $utilization_margin} {
  fail "utilization is $utilization_text%, outside [expr {$utilization_target - $utilization_margin}] to $utilization_target%"
} else {
  pass "utilization is $utilization_text%"
}

# Check the SRAM stack
# Every SRAM stands against the west edge. From north to south come the descriptor SRAM
# with its pins up, payload bank 0 with its pins down and payload bank 1 with its pins up.
set before $failures
foreach {sram orient} [list $descriptor MX $bank_0 R0 $bank_1 MX] {
  if {[$sram getOrient] ne $orient} {
    fail "[$sram getName] is placed [$sram getOrient], not $orient"
  }
  if {[[$sram getBBox] xMin] != [$core xMin]} {
    fail "[$sram getName] is not against the west edge of the core"
  }
}
if {!([[$descriptor getBBox] yMin] > [[$bank_0 getBBox] yMax] && [[$bank_0 getBBox] yMin] > [[$bank_1 getBBox] yMax])} {
  fail "the SRAMs are not stacked descriptor, bank 0, bank 1 from north to south"
}
if {$failures == $before} {
  pass "SRAMs stacked against the west edge with their pins toward the logic"
}

# Check the keep-outs
set keepout [expr {round([dict get $settings SRAM_KEEPOUT] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the keep-out of [$sram getName]"
      }
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr rows
    }
  }
  if {$rows} {
    fail "$rows rows enter the keep-out of [$sram getName]"
  }
}
if {$intruders} {
  fail "$intruders cells lie within an SRAM keep-out of [dict get $settings SRAM_KEEPOUT] um"
} else {
  pass "no cell within [dict get $settings SRAM_KEEPOUT] um of an SRAM"
}

# Check the pin sides
# Every input and every output but the egress links is on the north edge, and the
# links are on the south edge.
proc interface {name} {
  foreach {pattern group} {reg_* register clk_* clocks rst_* clocks net_time_grid* time bc_* broadcast scan_* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc link_bus {name} {
  regexp {\[(\d+)\]} $name -> bit
  return [expr {[string match egress_data* $name] ? $bit / 32 : $bit}]
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match egress_* $name]} {
    if {[$box yMin] != [$die yMin]} {
      fail "egress port $name is not on the south edge"
    }
    lappend south [list [$box xMin] $name]
  } else {
    if {[$box yMax] != [$die yMax]} {
      fail "port $name is not on the north edge"
    }
    lappend north [list [$box xMin] $name]
  }
}

# Check that each interface holds one stretch of the north edge
set before $failures
set seen {}
set previous ""
foreach entry [lsort -integer -index 0 $north] {
  set group [interface [lindex $entry 1]]
  if {$group ne $previous} {
    if {$group in $seen} {
      fail "the $group pins are split on the north edge, at [lindex $entry 1]"
    }
    lappend seen $group
    set previous $group
  }
}
if {$failures == $before} {
  pass "north edge order: [join $seen {, }]"
}

# Check the links' bus order from west to east
set before $failures
set previous 0
foreach entry [lsort -integer -index 0 $south] {
  set bus [link_bus [lindex $entry 1]]
  if {$bus < $previous} {
    fail "egress port [lindex $entry 1] of bus $bus lies east of bus $previous"
  }
  set previous $bus
}
if {$failures == $before} {
  pass "[llength $south] egress ports checked in bus order"
}

# Check the routing layers
set before $failures
# Signals use Metal2 to Metal5, and the supply pins are on TopMetal1 alone.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} {
          fail "supply pin [$bterm getName] is on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        fail "port [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          fail "supply [$net getName] has wiring on TopMetal2, which the top keeps for itself"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach layer [[$net getWire] getLayers] {
      if {[$layer getRoutingLevel] > $highest} {
        fail "net [$net getName] is routed on [$layer getName]"
      }
    }
  }
}
if {$failures == $before} {
  pass "routing layers checked"
}

# Follow a net through buffers to its loads and output ports
proc loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found [list pin $pin]
      }
    }
  }
  return $found
}

# Check the scan settings
if {[dict get $settings GPL_TIMING_DRIVEN] ne "0"} {
  fail "global placement is timing driven, which this kit does not allow with scan flops"
}
set chains [dict get $settings SCAN_CHAINS]
if {$chains != 4} {
  fail "the flow builds $chains scan chains, not 4"
}

# Check that every flop is a scan flop and every clock gate has a test enable
set scan_flops {}
set is_scan_flop {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
    dict set is_scan_flop [$inst getName] 1
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[$inst findITerm GCLK] ne "NULL" && $master ne "sg13g2_slgcp_1"} {
    fail "clock gate [$inst getName] is a $master, not sg13g2_slgcp_1"
  }
}

# Check the scan enable tree
set enabled {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load kind pin
  if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SCE"} {
    dict set enabled [[$pin getInst] getName] 1
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
    if {![dict exists $enabled [$inst getName]]} {
      fail "clock gate [$inst getName] does not take its test enable from scan_en"
    }
  }
}
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getName]]} {
    incr unenabled
  }
}
if {$unenabled} {
  fail "$unenabled scan flops do not take SCE from scan_en"
}
pass "[llength $scan_flops] scan flops and $gates clock gates on scan_en"

# Trace each chain from its scan input to its scan output
set before $failures
set chained {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach load [loads $net] {
      lassign $load kind object
      if {($kind eq "port" && [string match scan_out* $object]) || ($kind eq "pin" && [[$object getMTerm] getName] eq "SCD")} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] loads)"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $next"
      }
      break
    }
    set inst [$next getInst]
    if {![dict exists $is_scan_flop [$inst getName]]} {
      fail "chain $chain reaches [$inst getName]/[[$next getMTerm] getName], not a scan input"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $chain passes [$inst getName] a second time"
      break
    }
    if {$last ne "" && [regexp {(stage1|sync1)} [$last getName]]
        && [[$inst findITerm D] getNet] ne [[$last findITerm Q] getNet]} {
      fail "synchronizer stage [$last getName] shifts into [$inst getName], not its second stage"
    }
    dict set chained [$inst getName] $chain
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [regexp {(stage1|sync1)} [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $chained]}]
if {$missing} {
  fail "$missing scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths differ: $lengths"
}
if {$failures == $before} {
  pass "chains of $lengths flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
