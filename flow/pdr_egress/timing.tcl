# Placed timing of the partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report the worst slack of each clock
foreach clock {clk_core clk_half clk_quarter} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts "Worst setup slack $clock: no path"
    continue
  }
  puts [format "Worst setup slack %s: %.3f ns" $clock [get_property $path slack]]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the worst paths of clk_core
set report $::env(REPORTS_DIR)/3_7_timing_clk_core.rpt
report_checks -path_group clk_core -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_group clk_core -path_delay max -group_path_count 100 -format end -digits 3 >> $report
puts "Worst clk_core paths: $report"
