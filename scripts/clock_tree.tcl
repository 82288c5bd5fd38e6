# Clock insertion, skew and slew of the flat layout

set insertion_limit 5.1
set partition_skew_limit 0.7
set crossing_skew_limit 0.5
set core_clock clk_core
set divided_clocks {clk_half clk_quarter}
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc ns {value} {
  return [format %.3f $value]
}

# Record the SDC's slew limits on clock paths as it is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set clocks {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq ""} {
        set value $word
      } else {
        lappend clocks {*}[lmap clock [get_clocks $word] { get_name $clock }]
      }
    }
    lappend ::clock_slew_limits $value $clocks
  }
  sdc_set_max_transition {*}$args
}

set propagated 1
source [file join [file dirname [info script]] flat_read.tcl]
set mode_corner "$::env(MODE) at $::env(CORNER)"
puts "clock figures in $mode_corner"

# Collect the pins of the clock network, and among them the flop and SRAM clock pins
set network {}
set sinks {}
set sink_of {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  lappend network $pin
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks: $clocks"
    continue
  }
  lappend sinks [list [lindex $clocks 0] $instance $arrival $pin]
  dict set sink_of $instance [list [lindex $clocks 0] $arrival]
}
puts "[llength $network] pins on the clock network, [llength $sinks] flop and SRAM clock pins"
if {[llength $sinks] == 0} {
  fail "no clock reaches a register"
}

# Check insertion from the clock port to every sink
# A divided clock counts from the core clock port, since its source latency is propagated.
set clocks [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
foreach clock $clocks {
  set members [lsort -real -index 2 [lmap sink $sinks { if {[lindex $sink 0] ne $clock} continue; set sink }]]
  lassign [lindex $members 0] -> early_name early
  lassign [lindex $members end] -> late_name late
  set message "$clock insertion [ns $early] to [ns $late] ns over [llength $members] sinks, latest at $late_name"
  if {$late > $insertion_limit} {
    fail "$message, over $insertion_limit ns"
  } else {
    pass $message
  }
}

# Check the skew of each clock across the four partitions
foreach clock $clocks {
  set lowest ""
  set highest ""
  foreach instance $partitions {
    set times [lmap sink $sinks {
      if {[lindex $sink 0] ne $clock || ![string match $instance/* [lindex $sink 1]]} continue
      lindex $sink 2
    }]
    if {[llength $times] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts "  $clock in $instance: [ns $low] to [ns $high] ns"
    if {$lowest eq "" || $low < [lindex $lowest 0]} {
      set lowest [list $low $instance]
    }
    if {$highest eq "" || $high > [lindex $highest 0]} {
      set highest [list $high $instance]
    }
  }
  if {$lowest eq ""} {
    continue
  }
  set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
  set message "$clock skew across the partitions [ns $skew] ns, from [lindex $lowest 1] to [lindex $highest 1]"
  if {$skew > $partition_skew_limit} {
    fail "$message, over $partition_skew_limit ns"
  } else {
    pass $message
  }
}

# Check the skew between the core clock and each divided clock at registers that exchange data
# Each sink of a divided clock is paired with every core clock sink in its fan-in and fan-out.
foreach clock $divided_clocks {
  if {$clock ni $clocks || $core_clock ni $clocks} {
    continue
  }
  set worst ""
  set pairs 0
  foreach sink $sinks {
    lassign $sink sink_clock instance arrival pin
    if {$sink_clock ne $clock} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inputs {}
    set outputs {}
    foreach other [get_pins -of_objects $cell] {
      if {[sta::is_clock $other]} {
        continue
      }
      if {[get_property $other direction] eq "input"} {
        lappend inputs $other
      } elseif {[get_property $other direction] eq "output"} {
        lappend outputs $other
      }
    }
    set partners {}
    if {[llength $inputs]} {
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        lappend partners [get_full_name [get_cells -of_objects $start]]
      }
    }
    if {[llength $outputs]} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        lappend partners [get_full_name [get_cells -of_objects $end]]
      }
    }
    foreach partner [lsort -unique $partners] {
      if {![dict exists $sink_of $partner] || [lindex [dict get $sink_of $partner] 0] ne $core_clock} {
        continue
      }
      incr pairs
      set skew [expr {abs($arrival - [lindex [dict get $sink_of $partner] 1])}]
      if {$worst eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew $instance $partner]
      }
    }
  }
  if {$worst eq ""} {
    fail "no register on $clock exchanges data with $core_clock"
    continue
  }
  set message "$core_clock to $clock skew [ns [lindex $worst 0]] ns over $pairs register pairs, worst [lindex $worst 1] with [lindex $worst 2]"
  if {[lindex $worst 0] > $crossing_skew_limit} {
    fail "$message, over $crossing_skew_limit ns"
  } else {
    pass $message
  }
}

# Check the slew at every pin of the clock network against the SDC's clock-path limits
if {[llength $clock_slew_limits] == 0} {
  puts "the SDC sets no slew limit on clock paths"
} else {
  set limit_of {}
  foreach {value limited} $clock_slew_limits {
    foreach clock $limited {
      if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
        dict set limit_of $clock $value
      }
    }
  }
  set over {}
  set checked 0
  set worst ""
  foreach pin $network {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set clock [get_name $clock]
      if {![dict exists $limit_of $clock]} {
        continue
      }
      incr checked
      set margin [expr {[dict get $limit_of $clock] - $slew}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin [get_full_name $pin] $slew $clock]
      }
      if {$margin < 0} {
        lappend over [list [get_full_name $pin] $slew $clock]
      }
    }
  }
  dict for {clock value} $limit_of {
    puts "  $clock slew limit $value ns"
  }
  if {$checked == 0} {
    fail "no clock pin falls under the SDC's clock-path slew limits"
  } elseif {[llength $over]} {
    fail "[llength $over] clock pins over their slew limit, worst [lindex $worst 1] at [ns [lindex $worst 2]] ns on [lindex $worst 3]"
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts "  [lindex $entry 0] [ns [lindex $entry 1]] ns"
    }
  } else {
    pass "slew within the clock-path limits at $checked pins, least margin [ns [lindex $worst 0]] ns at [lindex $worst 1]"
  }
}

if {$failures} {
  puts "clock_tree: $failures failures in $mode_corner"
  exit 1
}
puts "clock_tree: every clock figure met in $mode_corner"
