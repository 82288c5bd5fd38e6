# Egress link references at the top

# Return the insertion of a partition clock pin in each view that is loaded, smallest first
# A view's insertion is the midpoint of its two clock tree arcs for the pin, which bound the
# arrival at the partition's registers on that clock.
proc partition_insertions {clock_pin} {
  set insertions {}
  foreach library [get_libs *] {
    if {[$library find_liberty_cell pdr_egress] eq "NULL"} continue
    set file [get_property $library filename]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set arcs {}
    foreach side {min max} {
      if {$start < 0 || ![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\[^\"\]*values\\(\"(\[^\"\]+)\"\\)" $block -> value]} {
        error "no $side clock tree arc for $clock_pin in $file"
      }
      lappend arcs $value
    }
    lappend insertions [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
  }
  return [lsort -real $insertions]
}

# Return the words '-clock CLOCK -reference_pin PIN' for the register nearest the mean arrival
# of the registers whose clock pins match one pattern and not another
# Before the tree this is '-clock CLOCK'.
proc nearest_register {clock pattern exclude} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }

  # Average the chosen registers' arrival at each corner
  set chosen {}
  set times {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![string match $pattern $pin_name] || [string match $exclude $pin_name]} continue
    dict set chosen $pin 1
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $chosen]} {
    error "no register that matches $pattern is clocked by $name"
  }
  set chosen_means [dict map {corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  # Take the register nearest that mean at every corner
  set nearest {}
  dict for {pin _} $chosen {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $chosen_means $corner]))}]
    }
    if {$nearest eq "" || $off < [lindex $nearest 0]} {
      set nearest [list $off $pin]
    }
  }
  if {$nearest eq ""} {
    error "every register that matches $pattern takes $name inverted"
  }
  return [list -clock $name -reference_pin [lindex $nearest 1]]
}

# Return the reference of the top's own ports
# Sign-off times the top with the partitions as views, so at_mean_arrival averages the top's
# registers alone. Where the partitions are read as netlists, for flat timing, their registers
# would outnumber the top's and move every port's reference, so they are left out here too.
proc top_registers {clock} {
  if {[llength [get_lib_cells -quiet */pdr_egress]]} {
    return [at_mean_arrival $clock]
  }
  return [nearest_register $clock * u_egress_*]
}

# Return the egress ports of one partition, inputs or outputs
# Each partition drives four links, egress_data 32 bits a link.
proc link_ports {partition direction} {
  set found {}
  foreach port [get_ports {egress_*}] {
    regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus_name bit
    set link [expr {$bus_name eq "egress_data" ? $bit / 32 : $bit}]
    set input [expr {$bus_name eq "egress_ready"}]
    if {$link / 4 == $partition && $input == ($direction eq "in")} {
      lappend found $port
    }
  }
  return $found
}

# Set the budgets of one partition's links
# Where the partitions are read as netlists, the links count from their registers' mean
# arrival. With partition views, sign-off judges each budget against the clock's arrival at
# the partition's clk_quarter pin, as the top has no register on that clock, and would take a
# budget counted from the link registers as one shortened by their insertion. Each bound then
# counts from whichever of the pin and the link registers (the pin plus the view's insertion)
# makes it the stricter: output hold and input setup from the registers, output setup and
# input hold from the pin. With several corners loaded, as in the flow, input setup takes the
# slowest view's insertion and output hold the fastest's, each exact at the corner where it
# binds.
proc set_link_budgets {clock pin partition max min} {
  set inputs [link_ports $partition in]
  set outputs [link_ports $partition out]
  if {![llength [get_lib_cells -quiet */pdr_egress]]} {
    set links [nearest_register $clock u_egress_$partition/gen_link\\\[* {}]
    set early 0.0
    set late 0.0
  } else {
    set links [list -clock $clock]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      lappend links -reference_pin [get_pins u_egress_$partition/$pin]
    }
    set insertions [partition_insertions $pin]
    set early [lindex $insertions 0]
    set late [lindex $insertions end]
  }
  set_input_delay {*}$links -max [expr {$max + $late}] $inputs
  set_input_delay {*}$links -min $min $inputs
  set_output_delay {*}$links -max $max $outputs
  set_output_delay {*}$links -min [expr {$min - $early}] $outputs
}
