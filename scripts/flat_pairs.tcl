# Flat slack by clock pair and place

set propagated 1
source [file join [file dirname [info script]] flat_read.tcl]
set threshold [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.4}]

proc place_of {pin} {
  if {[regexp {^(u_egress_\d+)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

proc clock_name {clock} {
  expr {$clock eq "" ? "none" : [get_name $clock]}
}

# Group the endpoints under the threshold by check, place and clocks
foreach {check side} {setup max hold min} {
  set groups {}
  foreach path [find_timing_paths -path_delay $side -slack_max $threshold -group_path_count 400000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [place_of $start]
    set to [place_of $end]
    set where [expr {$from eq $to ? ($from eq "top" ? "top" : "inside") : "$from>$to"}]
    set key "$check $where [clock_name [get_property $path startpoint_clock]] > [clock_name [get_property $path endpoint_clock]] $to"
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
      set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
      dict set groups $key [list $count $slack [get_full_name $start] [get_full_name $end]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  dict for {key value} $groups {
    lassign $value count worst start end
    puts [format "%-60s %7.3f %6d %s -> %s" $key $worst $count $start $end]
  }
}
