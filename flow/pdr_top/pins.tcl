# Pins of the top, by interface and edge

# Read the die outline
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2.0}]

# Space the grouped pins six Metal3 tracks apart
set pin_pitch 2.52

# List the ports that match each pattern, in bit order within a pattern
proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 210 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place ports one pitch apart along an edge, from a start coordinate upwards or eastwards
# A pin is 1 um long and lies wholly inside the die, touching its edge.
proc place_along {names edge line start pitch} {
  set inward [dict get {north -0.5 south 0.5 west 0.5 east -0.5} $edge]
  set position $start
  foreach name $names {
    if {$edge eq "north" || $edge eq "south"} {
      place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$line + $inward}]] -pin_size {0.2 1.0}
    } else {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$line + $inward}] $position] -pin_size {1.0 0.2}
    }
    set position [expr {$position + $pitch}]
  }
}

# Find the partitions' north edge, which the west and east groups stand above
set partition_top $die_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdr_egress"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set upper_centre [expr {($partition_top + $die_top) / 2.0}]

# Put clocks, resets, ingress and network time on the north edge, from the centre line east
# The clock port stands on the centre line, at the root of the clock tree.
set north [port_names $block {clk_core scan_clk rst_core_n rst_half_n rst_quarter_n div_sync ingress_valid ingress_last ingress_ready ingress_data* net_time*}]
place_along $north north $die_top $centre $pin_pitch

# Put AXI4-Lite and half_phase on the west edge, centred above the partitions
set west [port_names $block {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* half_phase}]
place_along $west west $die_left [expr {$upper_centre - $pin_pitch * [llength $west] / 2.0}] $pin_pitch

# Put scan on the east edge, centred above the partitions
set east [port_names $block {test_mode scan_en scan_in* scan_out*}]
place_along $east east $die_right [expr {$upper_centre - $pin_pitch * [llength $east] / 2.0}] $pin_pitch

# Put each egress port straight below the partition pin that drives or reads it
set egress [port_names $block {egress_data* egress_valid* egress_last* egress_abort* egress_ready*}]
foreach name $egress {
  set net [[$block findBTerm $name] getNet]
  set found 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "pdr_egress"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x [expr {$die_bottom + 0.5}]] -pin_size {0.2 1.0}
    regexp {\[(\d+)\]} $name -> bit
    set bus [expr {[string match egress_data* $name] ? $bit / 32 : $bit}]
    lappend bus_x($bus) $x
    set found 1
  }
  if {!$found} {
    utl::error FLW 211 "$name reaches no partition pin"
  }
}

# Check that the links leave in bus order, west to east
for {set bus 1} {$bus < 16} {incr bus} {
  if {[tcl::mathfunc::max {*}$bus_x([expr {$bus - 1}])] >= [tcl::mathfunc::min {*}$bus_x($bus)]} {
    utl::error FLW 212 "the pins of egress bus $bus are not all east of bus [expr {$bus - 1}]"
  }
}

# Put quarter_phase on the south edge in the middle channel
place_along [port_names $block quarter_phase] south $die_bottom $centre $pin_pitch

puts "Placed [llength $north] north, [llength $west] west, [llength $east] east and [expr {[llength $egress] + 1}] south pins"
