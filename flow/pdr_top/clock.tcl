# Top level timing repair after the clock trees

# Hang the table SRAMs on the register tree
# Each SRAM takes its clock from the nearest leaf buffer of its clock's register tree that
# has a load to spare, so that it is clocked with the registers around it.
set block [ord::get_db_block]
foreach entry $::table_clocks {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_leaf_*_${net_name}_regs [$buffer getName]]} continue
    set leaf [[$buffer findITerm X] getNet]
    if {[llength [$leaf getITerms]] > 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 230 "no leaf of the register tree of $net_name has a load to spare for $name"
  }
  set leaf_name [[lindex $nearest 1] getName]
  connect_pin $leaf_name $name/A_CLK
  puts "Clocked $name from $leaf_name"
}

# Read the constraints again on the built trees
# The port budgets then count from the mean arrival of each clock at its registers, and the
# test controls stay free, so that the scan chains get their hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Align the clocks at the partitions' registers
source [file join [file dirname [info script]] align.tcl]
estimate_parasitics -placement

# Report the clock arrival at the partitions and SRAMs against the top's registers
source [file join [file dirname [info script]] balance.tcl]

# Repair setup and hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
