# Antenna diodes at the partitions

# The partition's abstract carries no antenna values, so check_antennas sees neither the gates
# behind its inputs nor the drivers behind its outputs. A diode stands beside each input pin
# and beside each gate that a partition output drives. The diodes are added after the repairs
# of global routing, which would otherwise buffer some of these nets and leave a diode on the
# far side of the new buffer, and the changed nets are routed again.
global_route -start_incremental
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set ::diode_count 0

# Place a diode at a point and connect it to a net
proc add_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "partition_diode_[incr ::diode_count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pdr_egress"} continue
  set box [$partition getBBox]

  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue

    # Put a diode just outside the partition edge that holds an input pin
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set gaps [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $diode_height}]] \
        [expr {[$box yMax] - $y}] [list $x [$box yMax]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $diode_width}] $y] \
        [expr {[$box xMax] - $x}] [list [$box xMax] $y]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      add_diode $block $diode $net {*}$nearest
      continue
    }

    # Put a diode beside each gate that an output drives
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      set master [$cell getMaster]
      if {![$sink isInputSignal] || ![$master isCore] || $master eq $diode} continue
      lassign [$cell getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
puts "Placed $::diode_count antenna diodes at the partitions"

# Legalize the diodes, connect their supplies and route their nets
global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_partition_diodes.rpt

# Repair the top's own nets with a margin
# Detailed routing lays some wires longer than global routing planned them, so the repair
# keeps 30% of each ratio spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
