# Timing ECO on a routed block

set ::eco_dir [file dirname [file normalize [info script]]]

# Read both corners with the sign-off extraction
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(ODB_IN)

# Read the extraction on each side of the constraints
# The port budgets count from the mean clock arrival, which the constraints take from the
# annotated tree, and a load that they set is timed only once the SPEF is read again.
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The cross-clock margins for the top's trunks
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
read_extraction

proc report_slack {when} {
  puts "$when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_slack "before"

# Note each cell's place and master
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Take out the fill and open the routing for changes
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Delay a clock tree that the tree builder left early
# ECO_CLOCK_DELAY names a clock port and a number of buffers, which go between the port and
# the tree's roots, beside the port. A later round finds them in place and adds none.
if {[info exists ::env(ECO_CLOCK_DELAY)] && $::env(ECO_CLOCK_DELAY) ne ""} {
  lassign $::env(ECO_CLOCK_DELAY) port stages
  if {[$block findInst clock_delay_${port}_0] eq "NULL"} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set port_net [$block findNet $port]
    set loads [$port_net getITerms]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [$pin_box xMin]
    set y [expr {min([$pin_box yMin], [$core yMax]) - 20 * [$block getDbUnitsPerMicron]}]
    set previous $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master clock_delay_${port}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block clock_delay_${port}_net_$stage]
      $previous setSigType CLOCK
      [$buffer findITerm X] connect $previous
    }
    foreach load $loads {
      $load disconnect
      $load connect $previous
    }
    puts "ECO put $stages buffers after the $port port"
    report_slack "after the clock delay"
  }
}

# Return the tree that a clock net belongs to: its name without the tree builder's level,
# index and leaf marks (clknet_6_20_0_clk_core_regs, clknet_3_6__leaf__30640_)
proc clock_tree_name {name} {
  if {![regexp {^clknet_(leaf_)?([0-9]+_)*(_leaf_|_f_)?(.+)$} $name -> - - - tree]} {
    return ""
  }
  return $tree
}

# Move a clock pin to the nearest leaf net of its tree, and return whether it moved
proc rewire_clock_pin {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set tree [clock_tree_name [$net getName]]
  if {$tree eq ""} {
    return 0
  }
  set best ""
  foreach candidate [$block getNets] {
    if {$candidate eq $net || ![string match clknet_* [$candidate getName]]} continue
    if {[clock_tree_name [$candidate getName]] ne $tree} continue
    set iterms [$candidate getITerms]
    if {[llength $iterms] > $::env(ECO_CLOCK_FANOUT)} continue
    set driver ""
    set leaf 1
    foreach candidate_iterm $iterms {
      set load [$candidate_iterm getInst]
      if {[$candidate_iterm getIoType] eq "OUTPUT"} {
        set driver $load
      } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$driver eq "" || !$leaf} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance <= $::env(ECO_CLOCK_REACH) && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best distance candidate
  $iterm disconnect
  $iterm connect $candidate
  lappend ::eco_rewired [$net getName] [$candidate getName]
  puts [format "ECO moved %s from %s to %s, whose driver stands %.0f um away" \
    [get_full_name $pin] [$net getName] [$candidate getName] $distance]
  return 1
}

# Move far clock pins to a near leaf of their tree, and split off those that stay far
# Sign-off holds each register's clock pin to 150 ps at the typical corner, and the slow
# corner reads about 1.2 times the typical slew. Where the tree builder left registers a few
# hundred microns from their leaf buffer (up to 1,140 um in the partition of run record r09),
# the pins over ECO_CLOCK_REWIRE_SLEW at the slow corner move to the nearest leaf net of their
# own tree (the same clock below the same root or clock gate, every load a sink) whose driver
# stands within ECO_CLOCK_REACH um and which keeps at most ECO_CLOCK_FANOUT loads. That adds no
# stage: in r21's partition the quarter reset synchronizer's first stage hung 1,138 um from its
# driver while another net of its tree ended 64 um from it, and the split buffer that r21's
# ECO put beside it left it the latest clk_quarter and scan_clk register. Pins that find no
# such net and stand over ECO_CLOCK_SLEW go behind a buffer at their middle.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[llength [get_property $pin clocks]] == 0} continue
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_REWIRE_SLEW)} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin [get_property $pin slew_max]]
  }
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_rewired {}
  dict for {net entries} $groups {
    set pins {}
    foreach entry $entries {
      lassign $entry pin slew
      if {![rewire_clock_pin $pin] && $slew > $::env(ECO_CLOCK_SLEW)} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    while {[$block findInst clock_split_$split] ne "NULL"} {
      incr split
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts "ECO split [llength $pins] clock pins off $net"
  }
  report_slack "after the clock splits"
}

# Extract the routed block as sign-off does
# Sign-off extracts with the kit's OpenRCX rules and its own via resistances, and scales the
# capacitance by 1.12 for the slow corner and 0.88 for the fast one. The extraction runs in a
# session of its own on a copy of the database, because extract_parasitics drops the router's
# minimum-area patches, which run r21 lost to 34,000 Metal2 and Metal3 area faults.
proc extract_routed {pass} {
  set base $::env(REPORTS_DIR)/eco_pass_$pass
  write_db $base.odb
  set ::env(EXTRACT_ODB) $base.odb
  set ::env(EXTRACT_RULES) $::env(ECO_RCX_RULES)
  set ::env(EXTRACT_SPEF) $base.spef
  exec openroad -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] $::eco_dir/eco_extract.tcl >& $base.log
  file delete $base.odb
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Repair slew and capacitance, then hold, then setup
# The first pass reads sign-off's extraction. Each later pass reads the extraction of the
# wires that the pass before it routed, so no repair works on nets that it cannot see.
# The resizer can stop on a net that incremental global routing reaches only in part
# (RSZ-0074). A repair that stops keeps what it had done, and the pass goes on.
proc eco_repair {args} {
  if {[catch {{*}$args} message]} {
    puts "ECO repair stopped ($message): $args"
  }
}
# Strengthen the weak drivers of slow nets on failing paths
# In run r21 the last two passes left setup at -0.09 ns on paths that end in an sg13g2_o21ai_1
# driving 107 fF at 1.61 ns of slew, and an sg13g2_a22oi_1 driving 89 fF: the resizer stopped on
# such nets (RSZ-0062, RSZ-0074) and did not rebuffer them. Each driver on the worst path of an
# endpoint below ECO_WEAK_SLACK whose output slew exceeds ECO_WEAK_SLEW at the slow corner gets
# a stronger drive: a fanout buffer becomes an sg13g2_buf_4, and any other cell gets an
# sg13g2_buf_4 beside it that takes the whole net.
proc strengthen_weak_drivers {pass} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_WEAK_SLACK) \
                      -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] < $::env(ECO_WEAK_SLEW)} continue
      dict set drivers [get_full_name $pin] $pin
    }
  }
  set resized 0
  set buffered 0
  dict for {name pin} $drivers {
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set sta_cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $sta_cell]
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
      replace_cell $sta_cell sg13g2_buf_4
      incr resized
    } else {
      lassign [$inst getLocation] x y
      set k 0
      while {[$block findInst eco_drive_${pass}_$k] ne "NULL"} {
        incr k
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drive_${pass}_$k -net_name eco_drive_net_${pass}_$k
      incr buffered
    }
  }
  puts "ECO pass $pass found [dict size $drivers] weak drivers of slow nets: resized $resized buffers, buffered $buffered nets"
}

set_dont_use $::env(DONT_USE_CELLS)
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  if {$pass > 1} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
      set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  eco_repair repair_design -slew_margin 10 -cap_margin 10 -verbose
  eco_repair repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  eco_repair strengthen_weak_drivers $pass
  eco_repair repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose

  # Legalize the new and resized cells alone
  # Every other cell is locked where it is, so that its wiring stays valid.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Strip the wires of every net whose pins changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$pass == 1 && [info exists ::eco_rewired]} {
    foreach name $::eco_rewired {
      set net [$block findNet $name]
      dict set changed $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO pass $pass changed [dict size $changed] nets"

  # Route the changed nets
  global_connect
  # Congestion that incremental global routing leaves is reported and left to the detailed
  # router, whose violations the routing check then shows: in the first try of run r23 the
  # hold buffers of 1,267 endpoints stopped the round here (GRT-0232).
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$pass.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

  # Repair the antennas that the new wires broke
  # Each round places diodes and routes their nets again.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  check_antennas

  # Time the routed pass on its own extraction
  extract_routed $pass
  report_slack "after pass $pass, extracted"
  if {[dict size $changed] == 0} break
  # End the round once the extracted pass meets setup and hold
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts "ECO pass $pass meets setup and hold"
    break
  }
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ODB_OUT)
write_sdc -no_timestamp [file rootname $::env(ODB_OUT)].sdc
