# Egress partition SRAMs and pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the SRAMs
set payload {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x48_* $master]} {
    set descriptor $inst
  } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
    lappend payload $inst
  }
}
if {![info exists descriptor] || [llength $payload] != 2} {
  utl::error FLW 101 "expected one descriptor SRAM and two payload SRAMs"
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload] bank_0 bank_1

# Stack the SRAMs against the west edge
# The descriptor SRAM and payload bank 1 are mirrored so that their pins face up. Each lower
# edge is rounded down to a row boundary, so that the keep-outs cut whole rows.
proc snap_down {value base step} {
  return [expr {$base + int(floor(double($value - $base) / $step)) * $step}]
}
set west [$core xMin]
set keepout [expr {round($::env(SRAM_KEEPOUT) * $micron)}]
set sram_height [[$descriptor getMaster] getHeight]

set descriptor_y [expr {[$core yMax] - round($::env(CONTROL_HEIGHT) * $micron) - $sram_height}]
set descriptor_y [snap_down $descriptor_y [$core yMin] $row_height]
set bank_0_y [snap_down [expr {$descriptor_y - $keepout - $sram_height}] [$core yMin] $row_height]
set bank_1_y [expr {[$core yMin] + round($::env(LINK_HEIGHT) * $micron)}]

foreach {inst y orient} [list $descriptor $descriptor_y MX $bank_0 $bank_0_y R0 $bank_1 $bank_1_y MX] {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($west) / $micron}] [expr {double($y) / $micron}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Spread pins along an edge
# Pins keep the given order from west to east, on the vertical pin layer's tracks.
proc place_edge_pins {names edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set pitch [expr {round(0.48 * $micron)}]
  set first [expr {[$die xMin] + 20 * $pitch}]
  set last [expr {[$die xMax] - 20 * $pitch}]
  set step [expr {double($last - $first) / ([llength $names] - 1)}]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set index 0
  foreach name $names {
    set x [expr {round(($first + $index * $step) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -pin_size {0.3 0.9} -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place the north pins by interface
# The register bus faces the top's register slave in the west, the clocks sit near the middle,
# and the broadcast word is at the east end, above the channel that takes it south.
set north {}
foreach group {{reg_valid reg_write} reg_addr* reg_wdata* {reg_ack} reg_rdata*
               {rst_core_n rst_half_n rst_quarter_n clk_core clk_half clk_quarter}
               net_time_grid* {bc_valid bc_first bc_last} bc_dest* bc_prio* bc_ident* bc_deadline*
               {bc_ready} bc_data* {scan_mode scan_en} scan_in* scan_out*} {
  foreach pattern $group {
    lappend north {*}[port_names $pattern]
  }
}
place_edge_pins $north north

# Place the egress links in bus order
set south {}
for {set bus 0} {$bus < 4} {incr bus} {
  for {set bit [expr {32 * $bus}]} {$bit < 32 * $bus + 32} {incr bit} {
    lappend south "egress_data\[$bit\]"
  }
  foreach name {egress_valid egress_last egress_abort egress_ready} {
    lappend south "$name\[$bus\]"
  }
}
place_edge_pins $south south

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 102 "port [$bterm getName] has no place on the floorplan"
  }
}
