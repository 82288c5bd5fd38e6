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

# Split far registers off their clock nets
# Sign-off holds each register's clock pin to 150 ps at the typical corner, and the slow
# corner reads about 1.2 times the typical slew. Where the tree builder left registers a few
# hundred microns from their leaf buffer (up to 1,140 um in the partition of run record r09),
# the pins over ECO_CLOCK_SLEW at the slow corner go behind a buffer at their middle.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[llength [get_property $pin clocks]] == 0} continue
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net pins} $groups {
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
  puts "ECO pass $pass changed [dict size $changed] nets"

  # Route the changed nets
  global_connect
  global_route -end_incremental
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
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ODB_OUT)
write_sdc -no_timestamp [file rootname $::env(ODB_OUT)].sdc
