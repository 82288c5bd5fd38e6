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
set ::diode_targets {}

# Place a diode at a point and connect it to a net
# Each diode's target, the pin or gate that it protects, is kept for the checks below.
proc add_diode {block master net x y target_x target_y} {
  set inst [odb::dbInst_create $block $master "partition_diode_[incr ::diode_count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  dict set ::diode_targets [$inst getName] [list $target_x $target_y]
  return $inst
}

# Return the distance from a box to a point
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {hypot($dx, $dy)}]
}

# Return the diodes that stand further than reach um from their targets
proc far_diodes {block reach} {
  set limit [expr {$reach * [$block getDefUnits]}]
  set far {}
  dict for {name target} $::diode_targets {
    set inst [$block findInst $name]
    if {[box_distance [$inst getBBox] {*}$target] > $limit} {
      lappend far $inst
    }
  }
  return $far
}

# Move diodes to the free sites nearest their targets
# Legalization takes a diode to the free site nearest where it was put, not nearest its
# target, and beside a gate in the crowded rows along the partitions' north edges that can be
# tens of microns away.
proc pull_diodes {block diodes} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]

  # Collect the occupied stretches of each row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $core_bottom) / $row_height}]
    set last [expr {([$box yMax] - $core_bottom - 1) / $row_height}]
    for {set r $first} {$r <= $last} {incr r} {
      dict lappend taken $r [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set r [expr {([$box yMin] - $core_bottom) / $row_height}]
    dict lappend rows $r [list [$box xMin] [$box xMax] [$box yMin] [$row getSpacing] [$row getOrient]]
  }

  set moved 0
  foreach inst $diodes {
    lassign [dict get $::diode_targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set own [$inst getBBox]
    set own_row [expr {([$own yMin] - $core_bottom) / $row_height}]
    set target_row [expr {int(floor(($y - $core_bottom) / double($row_height)))}]
    set best ""
    for {set r [expr {$target_row - 20}]} {$r <= $target_row + 20} {incr r} {
      if {![dict exists $rows $r]} continue
      set stretches {}
      if {[dict exists $taken $r]} {
        set stretches [lsort -integer -index 0 [dict get $taken $r]]
      }
      foreach row [dict get $rows $r] {
        lassign $row row_left row_right row_y step orient
        # Walk the free gaps of this row, skipping the diode itself
        set start $row_left
        foreach stretch [concat $stretches [list [list $row_right $row_right]]] {
          lassign $stretch left right
          if {$r == $own_row && $left == [$own xMin] && $right == [$own xMax]} continue
          if {$right <= $start} continue
          set gap_right [expr {min($left, $row_right)}]
          if {$gap_right - $start >= $width} {
            # Snap the point nearest the target to the site grid inside the gap
            set want [expr {max($start, min($x - $width / 2, $gap_right - $width))}]
            set site_x [expr {$row_left + (($want - $row_left + $step - 1) / $step) * $step}]
            if {$site_x + $width > $gap_right} {
              set site_x [expr {$row_left + (($want - $row_left) / $step) * $step}]
            }
            if {$site_x >= $start && $site_x + $width <= $gap_right} {
              set dx [expr {max($site_x - $x, $x - $site_x - $width, 0)}]
              set dy [expr {max($row_y - $y, $y - $row_y - $height, 0)}]
              set distance [expr {hypot($dx, $dy)}]
              if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $site_x $row_y $orient $r]
              }
            }
          }
          set start [expr {max($start, $right)}]
          if {$start >= $row_right} break
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 250 "no free site within 20 rows of the target of [$inst getName]"
    }
    lassign $best distance site_x row_y orient r
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    dict lappend taken $r [list $site_x [expr {$site_x + $width}]]
    incr moved
  }
  return $moved
}

# Index the rows by their place above the core's bottom edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set ::diode_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend ::diode_rows [expr {([$row_box yMin] - $core_bottom) / $row_height}] \
    [list [$row_box xMin] [$row_box xMax] [$row_box yMin] [$row getSpacing] [$row getOrient]]
}
set ::edge_sites {}

# Put a diode on the free site nearest x in the first row outward from index that has one, and
# fix it there
# Legalization then moves the cells around the diode rather than the diode. Left to itself,
# it took some diodes along the crowded north edges more than 50 um from their pins. The rows
# next to a partition are cut back from its edges, so the search steps outward.
proc fix_on_row {inst index outward x} {
  set width [[$inst getMaster] getWidth]
  for {set tries 0} {$tries < 8} {incr tries} {
    set r [expr {$index + $tries * $outward}]
    if {![dict exists $::diode_rows $r]} continue
    set best ""
    foreach row [dict get $::diode_rows $r] {
      lassign $row left right y step orient
      set site_x [expr {min(max($x, $left), $right - $width)}]
      set site_x [expr {$left + (($site_x - $left) / $step) * $step}]
      while {$site_x + $width <= $right && [dict exists $::edge_sites $r,$site_x]} {
        incr site_x $step
      }
      if {$site_x < $left || $site_x + $width > $right} continue
      set distance [expr {abs($site_x - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $site_x $y $step $orient]
      }
    }
    if {$best eq ""} continue
    lassign $best distance site_x y step orient
    for {set taken [expr {$site_x - $width + $step}]} {$taken < $site_x + $width} {incr taken $step} {
      dict set ::edge_sites $r,$taken 1
    }
    $inst setOrient $orient
    $inst setLocation $site_x $y
    $inst setPlacementStatus FIRM
    return 1
  }
  return 0
}

set fixed {}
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
      set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set inst [add_diode $block $diode $net {*}$edge $x $y]
      lassign $edge edge_x edge_y
      set outward 0
      set index [expr {($y - $core_bottom) / $row_height}]
      if {$edge_y >= [$box yMax]} {
        set outward 1
        set index [expr {([$box yMax] - $core_bottom + $row_height - 1) / $row_height}]
      } elseif {$edge_y < [$box yMin]} {
        set outward -1
        set index [expr {([$box yMin] - $core_bottom) / $row_height - 1}]
      }
      if {[fix_on_row $inst $index $outward $edge_x]} {
        lappend fixed $inst
      }
      continue
    }

    # Put a diode beside each gate that an output drives
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      set master [$cell getMaster]
      if {![$sink isInputSignal] || ![$master isCore] || $master eq $diode} continue
      lassign [$cell getLocation] x y
      lassign [$sink getAvgXY] found pin_x pin_y
      add_diode $block $diode $net $x $y $pin_x $pin_y
    }
  }
}
puts "Placed $::diode_count antenna diodes at the partitions"

# Legalize the diodes, connect their supplies and route their nets
# The project's check wants a diode within 50 um of each target. Diodes that legalization
# still left further than 20 um away are moved to the nearest free sites.
global_connect
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "Fixed [llength $fixed] diodes beside partition inputs during legalization"
set far [far_diodes $block 20]
puts "Moved [pull_diodes $block $far] of [llength $far] diodes that legalization left more than 20 um from their pins"
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_partition_diodes.rpt

# Repair the top's own nets with a margin
# Detailed routing lays some wires longer than global routing planned them, so the repair
# keeps 30% of each ratio spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# Check the diodes once more after the antenna repair
set far [far_diodes $block 20]
if {[llength $far]} {
  global_route -start_incremental
  puts "Moved [pull_diodes $block $far] diodes that the antenna repair left more than 20 um from their pins"
  check_placement
  global_route -end_incremental
}
set far [far_diodes $block 40]
if {[llength $far]} {
  utl::error FLW 251 "[llength $far] partition diodes stand more than 40 um from their pins, [[lindex $far 0] getName] first"
}
set farthest 0
dict for {name target} $::diode_targets {
  set farthest [expr {max($farthest, [box_distance [[$block findInst $name] getBBox] {*}$target])}]
}
puts [format "Every partition diode stands within %.1f um of its pin" [expr {$farthest / [$block getDefUnits]}]]
