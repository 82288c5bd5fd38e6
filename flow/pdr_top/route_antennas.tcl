# Antenna repair after detailed routing, in a session of its own, then the fill rows
#
# The stock flow repairs the antennas that detailed routing leaves in the session that routed,
# from its own router state. On the top of commit 14a5592 with the clock split step (variant
# ms), that repair inserted 23 diodes on 14 nets and then stopped with GRT-0183 (heap
# underflow in the 3D maze router on net entry_0[46]). The same repair on the same routed
# database, read in a new session, inserted the same 23 diodes and ended with no antenna
# violation. The flow therefore skips the repair in the routing session
# (SKIP_ANTENNA_REPAIR_POST_DRT) and makes it here, ahead of the fill, with the stock loop:
# repair, detailed routing, and again while check_antennas finds a violation, up to
# MAX_REPAIR_ANTENNAS_ITER_DRT rounds.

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
