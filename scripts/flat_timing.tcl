# Flat timing across the hierarchy

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

set propagated [expr {$::env(CLOCKS) ne "ideal"}]
source [file join [file dirname [info script]] flat_read.tcl]
set mode_corner "$::env(MODE) at $::env(CORNER)"
puts "flat timing in $mode_corner"

# Report the worst setup and hold paths
# The figures are taken before report_checks, which frees the paths found here.
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no constrained $check path"
    continue
  }
  set slack [get_property $path slack]
  set message "worst $check slack [format %.3f $slack] ns, from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  puts "worst $check path of each group:"
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_tns -$side -digits 3
  if {$slack < 0} {
    fail $message
  } else {
    pass $message
  }
}

if {$failures} {
  puts "flat_timing: $failures failures in $mode_corner"
  exit 1
}
puts "flat_timing: setup and hold met in $mode_corner"
