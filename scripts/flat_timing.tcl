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

# List the failing endpoints by unit and clock
# A unit is a partition's top-level instance or register group, or one of the top's. Clock
# gates of a partition count as one unit.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_egress_\d+)/_\d+_/} $name -> partition]} {
    return "$partition/(clock gates)"
  }
  if {[regexp {^(u_egress_\d+/)?([^./\[$]+)} $name -> partition unit]} {
    return [expr {$partition eq "" ? "top/$unit" : "$partition$unit"}]
  }
  return $name
}
proc clock_of {clock} {
  expr {$clock eq "" ? "none" : [get_name $clock]}
}
foreach {check side} {setup max hold min} {
  set groups {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set key "[unit_of [get_property $path startpoint]] ([clock_of [get_property $path startpoint_clock]]) to [unit_of [get_property $path endpoint]] ([clock_of [get_property $path endpoint_clock]])"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  if {![dict size $groups]} continue
  puts "failing $check endpoints by unit and clock:"
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst
    puts [format "  %8.3f ns %6d  %s" $worst $count $key]
  }
}

if {$failures} {
  puts "flat_timing: $failures failures in $mode_corner"
  exit 1
}
puts "flat_timing: setup and hold met in $mode_corner"
