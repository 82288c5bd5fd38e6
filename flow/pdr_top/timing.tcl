# Timing of the top at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set timing_corner $::env(CORNERS)

# Load the placed top with the flow's constraints and ideal clocks
# A later stage is read with the functional constraints on its built trees, with the test
# controls held, and with its extraction once it is routed. The session holds one corner,
# because with two the generated clocks mix the corners' latencies.
if {$stage eq "3_place"} {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

# Report the worst setup and hold slack of each clock
foreach clock {clk_core clk_half clk_quarter} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      puts "Worst $check slack $clock: no path"
      continue
    }
    puts [format "Worst %s slack %s: %.3f ns" $check $clock [get_property $path slack]]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the worst paths of each kind
set report $::env(REPORTS_DIR)/${stage}_timing_${timing_corner}.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 100 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 100 -format end -digits 3 >> $report
puts "Worst paths: $report"
