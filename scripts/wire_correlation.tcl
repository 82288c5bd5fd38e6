# Wire parasitics of a routed partition, estimated or extracted

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
puts "wire correlation of [$block getName] from $::env(ODB), parasitics: $::env(PARASITICS)"

# Load parasitics
# Placement and global-route estimates take the RC of RC_TCL. A net whose global route misses
# a pin added by a later ECO gets a partial estimate (EST-0026), and the report lists those nets.
if {$::env(PARASITICS) eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)

  # Route the nets afresh where REROUTE is set, with the partition flow's layer adjustments
  # The routed database keeps the guides of its last global route, which miss pins that a
  # later ECO added. The global router skips a routed design, so the wires are taken out of
  # the session first.
  if {[info exists ::env(REROUTE)] && $::env(REROUTE) == 1} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
    }
    grt::clear_route_guides
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion
    puts "routed the nets afresh"
  }
  estimate_parasitics -$::env(PARASITICS) -spef_file $out/$::env(PARASITICS).spef
  puts "wrote $out/$::env(PARASITICS).spef"
}

# Write global-route guides by layer
if {$::env(PARASITICS) eq "global_routing"} {
  set guides [open $out/guides.tsv w]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides "[$net getName]\t[[$guide getLayer] getName]\t[$box dx]\t[$box dy]"
    }
  }
  close $guides
  puts "wrote $out/guides.tsv"
}

# Read the constraints as sign-off does
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Report the worst setup paths
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -fields {input_pins slew cap} -digits 4 > $out/worst.rpt
report_worst_slack -max -digits 4
report_tns -digits 4
puts "setup and recovery endpoints below zero: [sta::endpoint_violation_count max]"
puts "wrote $out/worst.rpt"

# Report the paths to a given list of endpoints, from their startpoints where given
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set endpoints [open $::env(ENDPOINTS)]
  set names [split [string trim [read $endpoints]] \n]
  close $endpoints
  file delete $out/endpoints.rpt
  set count 0
  foreach line $names {
    lassign [split $line \t] name start
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports $name]
    }
    set from {}
    if {$start ne ""} {
      set from [sta::find_instance $start]
      if {$from eq "NULL"} {
        set from [get_ports $start]
      }
      set from [list -from $from]
    }
    report_checks -path_delay max {*}$from -to $pin -fields {input_pins slew cap} -digits 4 >> $out/endpoints.rpt
    incr count
  }
  puts "wrote $out/endpoints.rpt for $count endpoints"
}
