# Scan chains of the top

set block [ord::get_db_block]

# Return the net on the core side of a port, behind the buffer that buffer_ports put there
proc inner_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal]} {
        return [[$inst findITerm X] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

# Return the output net of a flop, making one where Q is unconnected
proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Move a pin onto another net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Collect the scan flops by clock net, then in rows of 20 um, each row alternately west to east
# and east to west, so that a chain crosses between clock branches as seldom as possible.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / (20.0 * [$block getDefUnits]))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list [[[$inst findITerm CLK] getNet] getName] $band $key $inst]
}
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set flops [lmap entry $flops { lindex $entry 3 }]
if {[llength $flops] < 2} {
  utl::error FLW 220 "no scan flops to stitch"
}

# Split the flops into chains 16 and 17
set half [expr {([llength $flops] + 1) / 2}]
set chains [list 16 [lrange $flops 0 $half-1] 17 [lrange $flops $half end]]

# Stitch each chain from its scan_in port to its scan_out port
# A chain must not end on the first stage of a synchronizer, so such a flop is moved one place up.
set enable [inner_net $block scan_en]
foreach {number chain} $chains {
  set last [lindex $chain end]
  if {[regexp {(sync1|stage1)} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }

  set previous [inner_net $block "scan_in\[$number\]"]
  foreach inst $chain {
    reconnect [$inst findITerm SCE] $enable
    reconnect [$inst findITerm SCD] $previous
    set previous [output_net $block $inst]
  }

  # Drive the scan_out port, or its port buffer, from the last flop
  set port [$block findBTerm "scan_out\[$number\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer_input [[$iterm getInst] findITerm A]
      set tied [$buffer_input getNet]
      reconnect $buffer_input $previous
    }
  }
  if {$tied eq [$port getNet]} {
    $port disconnect
    $port connect $previous
  }

  # Remove the tie cell that held the port low, with its net
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $number: [llength $chain] flops, last [[lindex $chain end] getName]"
}
