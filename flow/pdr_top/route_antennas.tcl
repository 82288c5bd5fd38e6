# Antenna repair after detailed routing, in a session of its own, then the fill rows
#
# The stock flow repairs the antennas that detailed routing leaves in the session that routed,
# from its own router state. On the top of commit 14a5592 with the clock split step (variant
# ms), detailed routing left 14 nets over the Metal3 cumulative ratio (up to 208.98 against
# 200; the repair at global routing keeps 30% spare, and these nets came out longer), and that
# repair inserted 23 diodes and then stopped with GRT-0183 (heap underflow in the 3D maze
# router on net entry_0[46]). The flow therefore skips it there (SKIP_ANTENNA_REPAIR_POST_DRT)
# and makes it here, in the fill step's new session, with the stock loop: repair, detailed
# routing, and again while check_antennas finds a violation, up to MAX_REPAIR_ANTENNAS_ITER_DRT
# rounds.
#
# Detailed routing in a new session rerouted seven clock trunk nets, which carry a wide,
# spaced rule, and left each of them open between its driver and a load (sign-off's
# parasitics check, and an extraction of the result, on variant ms; the same happened with
# detailed routing alone, without the repair). The trunks are routed by then, and their wires
# keep their width and spacing, so the rules are taken off every net first: detailed routing
# then left the trunks connected, with no violation and no antenna fault.

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Took the non-default rule off $cleared routed nets"

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_antennas_drc.rpt \
  -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}] \
  -verbose 1]
set rounds [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
if {![grt::have_routes]} {
  utl::error FLW 260 "the routed database carries no global routes for the antenna repair"
}
set round 0
while {$round < $rounds && [check_antennas]} {
  incr round
  if {![repair_antennas]} break
  detailed_route {*}$drt_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
  puts "Antenna violations are left after $round rounds of repair"
} else {
  puts "No antenna violation after $round rounds of repair"
}

source [file join [file dirname [info script]] fill_rows.tcl]
