# Floorplan faults for the targets check

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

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
set bank_1 [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload] 1]

# Turn payload bank 1 with its pins down, away from the channel, in the same place
set before [$bank_1 getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$bank_1 setPlacementStatus PLACED
$bank_1 setOrient R0
set after [$bank_1 getBBox]
lassign [$bank_1 getOrigin] x y
$bank_1 setOrigin [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$bank_1 setPlacementStatus FIRM

# Move a broadcast pin to the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
place_pin -pin_name bc_valid -layer Metal4 -location [list $middle [expr {[$die yMin] / double($micron)}]] \
  -pin_size {0.3 0.9} -force_to_die_boundary

# Put a scan flop beside the descriptor SRAM, inside its keep-out
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set box [$descriptor getBBox]
$flop setLocation [expr {[$box xMax] + $micron}] [expr {([$box yMin] + [$box yMax]) / 2}]

# Feed that flop's scan input from chain 1's scan input as well
set shift_in [$flop findITerm SCD]
$shift_in disconnect
$shift_in connect [[$block findBTerm {scan_in[1]}] getNet]
