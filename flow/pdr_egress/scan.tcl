# Egress partition scan chains

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Keep the link FIFOs in the link strip
# Global placement splits each link's FIFO entries between the link strip and the payload
# channel, across payload bank 1. Their gated clock trees then ran around the SRAM, and two of
# them reached 3.3 ns at global route against 2.2 to 2.5 for the rest of the core tree. All four
# links share one write bus, so with the entries south of the SRAM only that bus crosses it.
foreach inst [$block getInsts] {
  if {[string match u_payload_1.* [$inst getName]]} {
    set bank_bottom [[$inst getBBox] yMin]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match gen_link*.u_link.entry_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y > $bank_bottom} {
    $inst setLocation $x [expr {$bank_bottom - round(30 * $micron)}]
    incr moved
  }
}
utl::info FLW 134 "moved $moved link FIFO cells into the link strip"

# Find the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend flops $inst
  }
}

# Pair each synchronizer's first stage with its second
# The second stage follows its first stage in the chain, so that no chain ends on a first
# stage and the first stage drives nothing but its own second stage.
array set follower {}
foreach inst $flops {
  if {![regexp {(stage1|sync1)} [$inst getName]]} {
    continue
  }
  set stage2 ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
      set stage2 [$load getInst]
    }
  }
  if {$stage2 eq ""} {
    utl::error FLW 120 "synchronizer stage [$inst getName] drives no second stage"
  }
  set follower([$inst getName]) $stage2
  set followed([$stage2 getName]) 1
}

# Order the flops in bands from north to south
# Each band is crossed in the opposite direction to the one before.
set band [expr {round(20.0 * $micron)}]
set ranked {}
foreach inst $flops {
  if {[info exists followed([$inst getName])]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {-($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ranked [list $row $along $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
  set inst [lindex $entry 2]
  lappend order $inst
  if {[info exists follower([$inst getName])]} {
    lappend order $follower([$inst getName])
  }
}

# Cut the order into chains of equal length
# A cut that would split a synchronizer pair moves one flop on.
set chains $::env(SCAN_CHAINS)
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# Put a new cell on an existing one, for the legalizer to move
proc place_near {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  while {$end < $total && [info exists followed([[lindex $order $end] getName])]} {
    incr end
  }
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end

  # Feed the chain from its scan input through a port buffer
  # Port buffering ran before the chains existed, when the scan ports had no logic behind them.
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  place_near $in_buffer [lindex $members 0]
  foreach inst $members {
    set shift_in [$inst findITerm SCD]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Drive the scan output from the last flop
  # The port's tie cell from synthesis goes, and the port joins the last flop's output net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach pin [$tied getITerms] {
    set driver [$pin getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$tied getITerms]] > 0} {
    utl::error FLW 121 "scan_out\[$chain\] has loads inside the partition"
  }
  $port disconnect
  odb::dbNet_destroy $tied
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm X] connect $out_net
  $port connect $out_net
  place_near $out_buffer [lindex $members end]
  utl::info FLW 122 "scan chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
