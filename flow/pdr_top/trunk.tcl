# Clock trunks of the top

# Take the table SRAMs off the tree first
source [file join [file dirname [info script]] tables.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [$core yMax]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set ::trunk_grid [list [[$row getSite] getWidth] $row_height [$core yMin]]
set ::trunk_taps {}
set trunk_buffer [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_buffer [[ord::get_db] findMaster $::env(TRUNK_TAP_BUFFER)]

# Convert between microns and database units
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Return the orientation of the row at a height, in database units
proc row_orient {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Place an instance with its centre at a point, on the site grid, and hold it there
# Legalization moves the cells that stand in its way, never the instance itself.
proc place_at {inst x y status} {
  set block [ord::get_db_block]
  lassign $::trunk_grid site_width row_height core_bottom
  set master [$inst getMaster]
  set left [expr {[to_dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[to_dbu $y] - [$master getHeight] / 2}]
  set left [expr {round(double($left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + round(double($bottom - $core_bottom) / $row_height) * $row_height}]
  $inst setOrient [row_orient $block $bottom]
  $inst setLocation $left $bottom
  $inst setPlacementStatus $status
}

# Create a buffer at a point and the net that it drives
# The net's name must differ from the buffer's, since a parasitics file names the net's
# nodes NET:INDEX, as it names an instance's pins.
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y FIRM
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Return the centre of an instance's pin, in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdr_egress"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
  utl::error FLW 250 "expected 4 partitions, found [llength $partitions]"
}
set partition_top [to_um [[[lindex $partitions 0] getBBox] yMax]]

# Find the clock generator's multiplexer and gates
set generator u_clock_gen
set mux [$block findInst $generator.u_clock_mux.u_mux]
set gates {}
foreach clock {core half quarter} {
  dict set gates $clock [$block findInst $generator.u_gate_$clock.u_gate]
}
if {$mux eq "NULL" || "NULL" in [dict values $gates]} {
  utl::error FLW 251 "no clock multiplexer or gate in $generator"
}

# Stand the multiplexer and the gates at the clock ports
# The ports sit on the north edge at the centre line, so the trunks start there and the port
# wires stay short in both modes.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[to_um $core_top] - $::env(TRUNK_ROOT_DEPTH)}]
place_at $mux $port_x [expr {$root_y - 2 * [to_um $row_height]}] PLACED

# Lay out one trunk for each clock
# Each clock's run down to the centre has TRUNK_EXTRA_SEGMENTS more (or fewer) buffers than
# TRUNK_RUN_SEGMENTS. Inside the partition of run record r21 the divided clocks' registers
# come later than clk_core's (medians at slow: clk_core 2.055, clk_half 2.218, clk_quarter
# 2.323 ns from the pins), and with the three pins reached together the top read cross-clock
# setup and hold 0.33 ns worse than the partition alone (make flat-timing on r21 and r22) and
# 0.531 ns between clk_core and clk_half registers that exchange data (make clock-tree). One
# more buffer on clk_core's run brings its registers nearer to the divided clocks' registers,
# and one fewer on clk_quarter's brings the latest link registers nearer to clk_core's
# earliest in shift, where every trunk carries scan_clk.
# The three trunks are copies shifted by the offset of their partition pin from clk_core's
# and by a few rows in height, so their segments have equal lengths. Each runs from its
# gate down to its line above the partitions, along the line to its centre between the
# outer pins, and then splits twice, into the centres of the west and east pairs of
# partitions and into the four pins, with buffers of one size at mirrored positions.
set line_pitch [expr {$::env(TRUNK_LINE_ROWS) * [to_um $row_height]}]
set trunk_nets {}
set leaf_nets {}
set index 0
foreach clock {core half quarter} {
  set gate [dict get $gates $clock]
  set root [[$gate findITerm GCLK] getNet]
  set pins [lmap inst $partitions { $inst findITerm clk_$clock }]
  set pin_x [lmap pin $pins { lindex [pin_centre $pin] 0 }]
  set line_y [expr {$partition_top + $::env(TRUNK_LINE_HEIGHT) + $index * $line_pitch}]
  set offset [expr {[lindex $pin_x 0] - [lindex [pin_centre [[lindex $partitions 0] findITerm clk_core]] 0]}]
  set down_x [expr {$port_x + $offset}]
  set top_y [expr {$root_y + $index * $line_pitch}]
  set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
  set pair_x [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}] [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]]
  set half_span [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / 2.0}]

  # Place the gate beside its root buffer
  place_at $gate [expr {$down_x - 12.0}] $top_y PLACED

  # Take every load off the gate's net
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # Root and the run down to the centre
  # The run is cut into equal segments along its length.
  set name trunk_${clock}
  set feed $root
  if {[dict exists $::env(TRUNK_TRIM) $clock]} {
    set trim [[ord::get_db] findMaster [dict get $::env(TRUNK_TRIM) $clock]]
    set feed [add_buffer ${name}_trim $trim [expr {$down_x - 12.0}] [expr {$top_y + [to_um $row_height]}] $root]
    lappend trunk_nets $feed
  }
  set net [add_buffer ${name}_root $trunk_buffer $down_x $top_y $feed]
  set root_net $net
  lappend trunk_nets $net
  set fall [expr {$top_y - $line_y}]
  set run [expr {$fall + abs($down_x - $centre_x)}]
  set steps $::env(TRUNK_RUN_SEGMENTS)
  incr steps [dict get $::env(TRUNK_EXTRA_SEGMENTS) $clock]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$run * $step / $steps}]
    if {$along <= $fall} {
      set point [list $down_x [expr {$top_y - $along}]]
    } else {
      set point [list [expr {$down_x + ($centre_x < $down_x ? -1 : 1) * ($along - $fall)}] $line_y]
    }
    set net [add_buffer ${name}_run_$step $trunk_buffer {*}$point $net]
    lappend trunk_nets $net
  }
  set centre_net [add_buffer ${name}_centre $trunk_buffer $centre_x $line_y $net]
  lappend trunk_nets $centre_net

  # Split into the pairs and the pins
  # The middle buffers stand a row above the line, since they fall at the inner pins' x.
  foreach side {0 1} {
    set direction [expr {$side ? 1 : -1}]
    set net [add_buffer ${name}_middle_$side $trunk_buffer [expr {$centre_x + $direction * $half_span}] [expr {$line_y + [to_um $row_height]}] $centre_net]
    lappend trunk_nets $net
    set pair_net [add_buffer ${name}_pair_$side $trunk_buffer [lindex $pair_x $side] $line_y $net]
    lappend trunk_nets $pair_net
    foreach partition [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set leaf_net [add_buffer ${name}_leaf_$partition $trunk_buffer [lindex $pin_x $partition] $line_y $pair_net]
      lappend trunk_nets $leaf_net
      dict set leaf_nets $clock $partition $leaf_net
      [lindex $pins $partition] connect $leaf_net
    }
  }
  dict set root_nets $clock $root_net
  puts [format "Laid the %s trunk: gate at %.1f %.1f, line at %.1f, centre at %.1f, %.1f um to each pin" \
    $name $down_x $top_y $line_y $centre_x [expr {$run + 3 * $half_span + $line_y - $partition_top}]]

  # Hang the top's own registers on the trunk
  # Registers in the band above the partitions take their clock beside the nearest pin, where
  # there are at least TRUNK_TAP_LOADS of them, and the rest beside the root. Each of the
  # top's own clock gates outside the band gets a tap of its own, because the tree builder
  # does not balance a gated branch against the free ones: in one tree, the registers behind
  # a gate came up to 0.5 ns after the others. Each group has a tap buffer, whose net the tree builder then
  # buffers as a local tree.
  set groups {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "pdr_egress"} continue
    lassign [[$iterm getInst] getLocation] x y
    set x [to_um $x]
    set group centre
    if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      set group gate_[incr gate_count($clock)]
    }
    if {[to_um $y] < $partition_top + $::env(TRUNK_BAND_HEIGHT)} {
      set nearest ""
      foreach partition {0 1 2 3} {
        set distance [expr {abs($x - [lindex $pin_x $partition])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $partition]
        }
      }
      set group [lindex $nearest 1]
    }
    dict lappend groups $group $iterm
  }
  dict for {group members} $groups {
    if {[string is integer $group] && [llength $members] < $::env(TRUNK_TAP_LOADS)} {
      dict lappend groups centre {*}$members
      dict unset groups $group
    }
  }
  set column 0
  dict for {group members} $groups {
    if {![string is integer $group]} {
      set feed $root_net
      set point [list [expr {$port_x + 30.0 + 12.0 * [incr column]}] [expr {$top_y - [to_um $row_height]}]]
    } else {
      set feed [dict get $leaf_nets $clock $group]
      set point [list [expr {[lindex $pin_x $group] + 12.0}] [expr {$line_y - [to_um $row_height]}]]
    }
    set tap [add_buffer tap_${clock}_$group $tap_buffer {*}$point $feed]
    foreach iterm $members {
      $iterm connect $tap
    }
    lappend ::trunk_taps [list clk_$clock tap_${clock}_$group [$tap getName]]
    puts "Hung [llength $members] loads of clk_$clock on tap_${clock}_$group"
  }

  # Move the SRAMs of this clock to the centre tap
  set ::table_clocks [lmap entry $::table_clocks {
    lassign $entry table net_name
    if {$net_name eq [$root getName]} {
      set net_name tap_${clock}_centre_net
    }
    list $table $net_name
  }]
  incr index
}

# Give the trunks a wide, spaced rule
# Global routing keeps the trunks on Metal4 and Metal5 (layers.tcl).
create_ndr -name clock_trunk -width $::env(TRUNK_NDR_WIDTH) -spacing $::env(TRUNK_NDR_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::trunk_nets [lmap net $trunk_nets { $net getName }]

# Tie the trunk buffers' supply pins
# global_connect skips a do-not-touch cell, so a later call would leave them unconnected.
global_connect

# Keep the repairs off the trunks
foreach net $trunk_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Estimate clock wires as they are extracted
# Clock nets route on Metal4 and Metal5, and the long ones set the local trees' latency. At
# 1.75 ohm/um, a fit over the many short leaf nets (the platform has 2.49), the tap wire to
# the far AXI4-Lite registers was estimated at 0.80 ns against 0.34 extracted, so that tree
# got too few delay cells and its registers came 0.37 ns early. The trunks and the long local wires were extracted at about 0.65 ohm/um
# and 0.12 fF/um, and with those the estimate meets the extraction at the pins within 30 ps.
set_wire_rc -clock -resistance $::env(TRUNK_CLOCK_WIRE_R) -capacitance $::env(TRUNK_CLOCK_WIRE_C)

# Build the local trees from the taps
# Nets behind the top's own clock gates get a tree only when they are listed too.
set local_nets [lmap tap $::trunk_taps { lindex $tap 2 }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match $generator.* [$inst getName]]} continue
  lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The tree builder also cuts long wires of the trees that it builds. A local tree left a
# single wire of over 1 mm to a far register without it, whose clock pin then saw 568 ps of
# slew at the typical corner, against 150.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none -clk_nets $local_nets]
if {[info exists ::env(LOCAL_CTS_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(LOCAL_CTS_ARGS)
}
puts "Local trees on [llength $local_nets] nets: $local_nets"
