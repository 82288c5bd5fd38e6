# Egress partition timing repair after the clock trees

# Read the constraints again on the built trees
# The port budgets then count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Free the test controls
# Shift paths between neighbouring flops then get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
