# Top level timing repair after the clock trees

# Read the constraints again on the built trees
# The port budgets then count from the mean arrival of each clock at its registers, and the
# test controls stay free, so that the scan chains get their hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report the clock arrival at the partitions against the top's registers
source [file join [file dirname [info script]] balance.tcl]

# Repair setup and hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
