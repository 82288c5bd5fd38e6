# Clock network census

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print a line and keep it for the text report
set report_lines {}
proc say {line} {
  lappend ::report_lines $line
  puts $line
}

# Write one table of the report
proc write_table {name columns rows} {
  set channel [open [file join $::env(OUT) $name.tsv] w]
  puts $channel "# $name of $::stage, written by scripts/clock_census.tcl from $::env(ODB)"
  puts $channel [join $columns \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# Read the inputs
foreach name {ODB LIBERTY SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat [list $::env(ODB) $::env(SDC)] $::env(LIBERTY)] {
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  stop "parasitics $spef do not exist"
}
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : [file rootname [file tail $::env(ODB)]]}]
file mkdir $::env(OUT)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the database with $::env(EDIT)"
  source $::env(EDIT)
}

# Read the constraints on the built trees
# The port budgets then count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "the constraints $::env(SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]
set corner [sta::cmd_scene]
set corner_name [file rootname [file tail [lindex $::env(LIBERTY) 0]]]

# Load or estimate the parasitics
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "parasitics $spef could not be read: $message"
  }
  set cap_source "SPEF $spef"
} else {
  if {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
    source $::env(RC_TCL)
  }
  if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
  set cap_source "placement estimate"
}
say "clock census of [$block getName] at $stage ($::env(ODB))"
say "constraints $::env(SDC), libraries at $corner_name, parasitics: $cap_source"

# Count the cells between a clock port and a net, through the inputs that carry a clock
proc net_level {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin $iterm]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    set level [net_level [$iterm getNet] [expr {$depth + 1}]]
    if {$level ne ""} {
      return [expr {$level + 1}]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the clocks and their roots
set clocks {}
set root_of {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set roots {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set bterm [$block findBTerm $source_name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set iterm [$block findITerm $source_name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      fail "$name: source $source_name drives no net"
      continue
    }
    lappend roots $net
    dict set root_of [$net getName] $name
  }
  if {[llength $roots] == 0} {
    fail "$name has no source with a net in the database"
    continue
  }
  lappend clocks $name
  dict set clock_roots $name $roots
}
if {[llength $clocks] == 0} {
  stop "the constraints define no clock with a net in the database"
}
say "clocks: [join $clocks {, }]"

# Name the kind of a clock network cell
# The first match wins. The names are those of the tree builder (clkbuf, clkload and delaybuf),
# the partition's clock step (clock_delay), the ECO and the top's clock step (clock_split), and
# the top's trunks, taps and their alignment delays. The tree builder names only some of its
# last buffers clkbuf_leaf, so leaf and inner buffers are told apart by level alone.
set kinds {
  {clock generator} u_clock_gen.* *
  {clock gate} * *lgcp*
  {tree buffer} clkbuf_* *
  {dummy load} clkload* *
  {latency buffer} delaybuf_* *
  {divided-clock delay} clock_delay_* *
  {clock split} clock_split_* *
  {trunk buffer} trunk_* *
  {tap delay} tap_*_delay_* *
  {tap buffer} tap_* *
  {antenna diode} * *antenna*
}
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind name_pattern master_pattern} $::kinds {
    if {[string match $name_pattern $name] && [string match $master_pattern $master]} {
      return $kind
    }
  }
  return other
}

# Trace each clock from its roots through the cells that pass it on
# A net's level is the number of cells between the clock port and the net. The trace stops at
# a register or macro clock pin and at the root of another clock. The nearest gate above each
# register is kept.
set cells {}
set nets {}
set sinks {}
set others {}
foreach clock $clocks {
  set queue {}
  foreach net [dict get $clock_roots $clock] {
    set level [net_level $net]
    if {$level eq ""} {
      fail "$clock: no path from a clock port to [$net getName]"
      set level 0
    }
    lappend queue [list $net $level ""]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set type [expr {[string match RM_* [$master getName]] ? "SRAM" : "partition"}]
        lappend sinks [list $clock [$inst getName] $level $gate $type "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      set pin [sta_pin $iterm]
      set kind [kind_of $inst]
      if {$pin ne "" && [get_property $pin is_register_clock] && $kind ne "clock gate" && $kind ne "clock generator"} {
        lappend sinks [list $clock [$inst getName] $level $gate register [get_full_name $pin]]
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && ![[$output getNet] isSpecial]} {
          lappend outputs $output
        }
      }
      set passes [expr {[llength $outputs] == 0}]
      foreach output $outputs {
        set output_pin [sta_pin $output]
        if {$output_pin ne "" && [sta::is_clock $output_pin]} {
          set passes 1
        }
      }
      if {!$passes} {
        lappend others [list $clock [$inst getName] [$master getName] $level]
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict set cells [$inst getName] [list $clock $kind [$master getName] $level $area]
      set below [expr {$kind eq "clock gate" ? [$inst getName] : $gate}]
      foreach output $outputs {
        set next [$output getNet]
        if {[dict exists $root_of [$next getName]]} continue
        lappend queue [list $next [expr {$level + 1}] $below]
      }
    }
    set bterms 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr bterms
      }
    }
    dict set nets $net_name [list $clock $level [expr {$loads + $bterms}] $net]
  }
}

# Judge what the trace found
foreach clock $clocks {
  set count 0
  foreach {name entry} $nets {
    if {[lindex $entry 0] eq $clock && [lindex $entry 2] > 0} {
      incr count
    }
  }
  if {$count == 0} {
    fail "$clock: no clock net with a load, the clock reaches nothing"
  }
}
if {[dict size $cells] == 0 && [llength $sinks] == 0} {
  stop "no clock net in the database reaches a cell"
}

# Count the network cells by kind, master and level
say ""
say "Clock network cells (level: cells between the clock port and the cell's input)"
set cell_rows {}
foreach clock $clocks {
  set groups {}
  foreach {name entry} $cells {
    lassign $entry cell_clock kind master level area
    if {$cell_clock ne $clock} continue
    dict update groups [list $kind $master $level] group {
      if {![info exists group]} {
        set group {0 0.0}
      }
      lset group 0 [expr {[lindex $group 0] + 1}]
      lset group 1 [expr {[lindex $group 1] + $area}]
    }
  }
  set kind_totals {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key kind master level
    lassign [dict get $groups $key] count area
    lappend cell_rows [list $clock $kind $master $level $count [format %.2f $area]]
    dict update kind_totals $kind total {
      if {![info exists total]} {
        set total {0 0.0}
      }
      lset total 0 [expr {[lindex $total 0] + $count}]
      lset total 1 [expr {[lindex $total 1] + $area}]
    }
  }
  say "  $clock"
  say [format "    %-20s %-24s %5s %6s %10s" kind master level cells "area um2"]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key kind master level
    lassign [dict get $groups $key] count area
    say [format "    %-20s %-24s %5d %6d %10.2f" $kind $master $level $count $area]
  }
  set all_count 0
  set all_area 0.0
  dict for {kind total} $kind_totals {
    say [format "    %-20s %-24s %5s %6d %10.2f" $kind "(all masters)" all {*}$total]
    incr all_count [lindex $total 0]
    set all_area [expr {$all_area + [lindex $total 1]}]
  }
  say [format "    %-20s %-24s %5s %6d %10.2f" total "" "" $all_count $all_area]
}
write_table cells {clock kind master level cells area_um2} $cell_rows
if {[llength $others]} {
  say "  [llength $others] cells take a clock as data and end the trace, for example [lrange [lindex $others 0] 1 2]"
}

# Measure each net's wire length
# A routed net is measured on its wires, a net with global-route guides on the centre lines of
# its guides, and any other on the half-perimeter of its pins.
proc net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {![dict exists $::routed_length [$net getName]]} {
      fail "net [$net getName] is routed but the router reported no length for it"
      return [list 0.0 routed]
    }
    return [list [dict get $::routed_length [$net getName]] routed]
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    set length 0
    foreach guide $guides {
      set box [$guide getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    return [list [expr {double($length) / $dbu}] guides]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return [list 0.0 hpwl]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($length) / $dbu}] hpwl]
}

# Read the routed length of the clock nets from the router
# A routed net's own length in the database comes back as an unconverted 64-bit value in Tcl.
set ::routed_length {}
set routed_nets {}
foreach {name entry} $nets {
  set net [lindex $entry 3]
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets $name
  }
}
if {[llength $routed_nets]} {
  set length_file [file join $::env(OUT) routed_length.txt]
  report_wire_length -net $routed_nets -detailed_route -file $length_file
  set channel [open $length_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "drt:"} {
      dict set ::routed_length [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
}

# Add up wire length, capacitance and fanout by level
say ""
say "Clock nets by level (level 0 is the clock port's net; capacitance wire + pin, $cap_source)"
set level_rows {}
foreach clock $clocks {
  set levels {}
  foreach {name entry} $nets {
    lassign $entry net_clock level loads net
    if {$net_clock ne $clock || $loads == 0} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      fail "$clock: net $name is unknown to the timer"
      continue
    }
    set wire_cap [$sta_net wire_capacitance $corner max]
    set pin_cap [$sta_net pin_capacitance $corner max]
    lassign [net_length $net] length length_source
    dict lappend levels $level [list $length $length_source $wire_cap $pin_cap $loads]
  }
  say "  $clock"
  say [format "    %5s %5s %11s %-18s %10s %10s %10s  %s" level nets "wire um" "length from" "wire pF" "pin pF" "total pF" "loads min/median/max"]
  foreach level [lsort -integer [dict keys $levels]] {
    set members [dict get $levels $level]
    set length 0.0
    set wire_cap 0.0
    set pin_cap 0.0
    set sources {}
    set fanouts {}
    foreach member $members {
      lassign $member net_length source net_wire net_pin loads
      set length [expr {$length + $net_length}]
      set wire_cap [expr {$wire_cap + $net_wire}]
      set pin_cap [expr {$pin_cap + $net_pin}]
      dict incr sources $source
      lappend fanouts $loads
    }
    set source_text [join [lmap {source count} $sources { expr {[dict size $sources] > 1 ? "$source $count" : $source} }] {, }]
    set total_cap [expr {$wire_cap + $pin_cap}]
    if {$length == 0.0 && [llength $members] > 0} {
      fail "$clock level $level: no wire length measured on [llength $members] nets"
    }
    if {$total_cap <= 0.0} {
      fail "$clock level $level: no capacitance on [llength $members] nets"
    }
    set fanout_text [format "%d/%s/%d" [tcl::mathfunc::min {*}$fanouts] [median $fanouts] [tcl::mathfunc::max {*}$fanouts]]
    say [format "    %5d %5d %11.1f %-18s %10.4f %10.4f %10.4f  %s" $level [llength $members] $length $source_text \
      [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}] [expr {$total_cap * 1e12}] $fanout_text]
    lappend level_rows [list $clock $level [llength $members] [format %.1f $length] $source_text \
      [format %.5f [expr {$wire_cap * 1e12}]] [format %.5f [expr {$pin_cap * 1e12}]] [format %.5f [expr {$total_cap * 1e12}]] \
      $cap_source [tcl::mathfunc::min {*}$fanouts] [median $fanouts] [tcl::mathfunc::max {*}$fanouts]]
  }
}
write_table levels {clock level nets wire_um length_from wire_pf pin_pf total_pf capacitance_from loads_min loads_median loads_max} $level_rows

# Read the gates' enable duty in the workload, where it has been measured
set duty_of {}
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  if {![file isfile $::env(ACTIVITY)]} {
    stop "enable activity $::env(ACTIVITY) does not exist"
  }
  set channel [open $::env(ACTIVITY)]
  set header {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set words [split $line \t]
    if {$header eq ""} {
      set header $words
      continue
    }
    dict set duty_of [lindex $words [lsearch $header gate]] [lindex $words [lsearch $header window_duty]]
  }
  close $channel
  if {[dict size $duty_of] == 0} {
    stop "enable activity $::env(ACTIVITY) holds no gate"
  }
}

# Name a group of registers by what their names share, less bit indices and cell suffixes
proc group_name {names} {
  set bases [lsort -unique [lmap name $names {
    regsub {(\[\d+\])+$} [lindex [split [string map {\\ {}} $name] $] 0] {}
  }]]
  if {[llength $bases] == 1} {
    return [lindex $bases 0]
  }
  set common [split [lindex $bases 0] .]
  foreach base [lrange $bases 1 end] {
    set words [split $base .]
    set index 0
    while {$index < [llength $common] && [lindex $common $index] eq [lindex $words $index]} {
      incr index
    }
    set common [lrange $common 0 [expr {$index - 1}]]
  }
  set prefix [expr {[llength $common] ? [join $common .] : "(top)"}]
  return "$prefix ([llength $bases] names)"
}

# Count the registers behind clock gates
say ""
say "Registers and clock gates"
set gate_rows {}
set register_rows {}
foreach clock $clocks {
  set registers 0
  set gated 0
  set macros {}
  set behind {}
  set members {}
  set depth {}
  foreach sink $sinks {
    lassign $sink sink_clock inst level gate type
    if {$sink_clock ne $clock} continue
    if {$type ne "register"} {
      dict incr macros $type
      continue
    }
    incr registers
    dict incr depth $level
    if {$gate ne ""} {
      incr gated
      dict incr behind $gate
      dict lappend members $gate $inst
    }
  }
  set gates {}
  foreach {name entry} $cells {
    if {[lindex $entry 0] eq $clock && [lindex $entry 1] eq "clock gate"} {
      lappend gates $name
      if {![dict exists $behind $name]} {
        dict set behind $name 0
      }
    }
  }
  set macro_text [join [lmap {type count} $macros { list $count $type }] {, }]
  if {$registers == 0} {
    set network 0
    foreach {name entry} $cells {
      if {[lindex $entry 0] eq $clock} {
        incr network
      }
    }
    if {[dict size $macros] == 0 && $network == 0} {
      fail "$clock reaches no register"
    }
    say "  $clock: no register[expr {$macro_text ne "" ? ", $macro_text clock pins" : ""}]"
    lappend register_rows [list $clock 0 0 - [llength $gates] $macro_text]
    continue
  }
  set share [expr {100.0 * $gated / $registers}]
  say [format "  %s: %d registers, %d (%.1f%%) behind %d clock gates%s" $clock $registers $gated $share [llength $gates] \
    [expr {$macro_text ne "" ? "; $macro_text clock pins" : ""}]]
  say "    registers by level: [join [lmap level [lsort -integer [dict keys $depth]] { format "%d at %d" [dict get $depth $level] $level }] {, }]"
  lappend register_rows [list $clock $registers $gated [format %.2f $share] [llength $gates] $macro_text]
  if {[llength $gates]} {
    set counts [lmap gate $gates { dict get $behind $gate }]
    say [format "    registers per gate: min %d, median %s, max %d" [tcl::mathfunc::min {*}$counts] [median $counts] [tcl::mathfunc::max {*}$counts]]
    set weighted 0.0
    foreach gate [lsort -dictionary $gates] {
      set count [dict get $behind $gate]
      if {$count == 0} {
        fail "$clock: gate $gate clocks no register"
      }
      set duty -
      if {[dict size $duty_of]} {
        if {![dict exists $duty_of $gate]} {
          fail "$clock: gate $gate has no enable duty in $::env(ACTIVITY)"
        } else {
          set duty [dict get $duty_of $gate]
        }
      }
      set group [expr {$count ? [group_name [dict get $members $gate]] : "-"}]
      if {$duty ne "-"} {
        set weighted [expr {$weighted + $count * $duty}]
      }
      lappend gate_rows [list $clock $gate [lindex [dict get $cells $gate] 2] [lindex [dict get $cells $gate] 3] $count $duty $group]
      set duty_text $duty
      if {$duty eq "-"} {
        set duty_text "not measured"
      }
      say [format "    %-10s %-15s level %2d %4d registers  duty %-12s %s" $gate [lindex [dict get $cells $gate] 2] \
        [lindex [dict get $cells $gate] 3] $count $duty_text $group]
    }
    if {[dict size $duty_of]} {
      say [format "    in the workload, gated registers see %.1f%% of the clock's edges, and all registers %.1f%%" \
        [expr {100.0 * $weighted / $gated}] [expr {100.0 * ($registers - $gated + $weighted) / $registers}]]
    }
  }
}
foreach gate [dict keys $duty_of] {
  if {![dict exists $cells $gate]} {
    fail "gate $gate of $::env(ACTIVITY) is not a clock gate of this database"
  }
}
write_table registers {clock registers gated gated_percent gates macro_clock_pins} $register_rows
write_table gates {clock gate master level registers enable_duty register_group} $gate_rows
if {[dict size $duty_of]} {
  say "  enable duty: fraction of the gate's clock edges with its enable high in the workload window, from $::env(ACTIVITY)"
}

# Take the latency of each clock at its registers
# The late arrival of the rising edge at each flop and SRAM clock pin, from the clock port. At
# the top, the partitions' clock pins are reported apart.
say ""
say "Latency at the registers, late rising arrival at $corner_name, propagated, from the clock port"
set latency_rows {}
foreach clock $clocks {
  foreach group {registers partitions} {
    set times {}
    set latest ""
    set earliest ""
    foreach sink $sinks {
      lassign $sink sink_clock inst level gate type pin_name
      if {$sink_clock ne $clock || ($type eq "partition") != ($group eq "partitions")} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        fail "$clock: clock pin $pin_name is unknown to the timer"
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
        fail "$clock: no arrival at $pin_name"
        continue
      }
      lappend times $arrival
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin_name]
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $pin_name]
      }
    }
    if {[llength $times] == 0} {
      if {$group eq "registers"} {
        say "  $clock: no register clock pin, no latency"
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [mean $times]
    say [format "  %-12s %-10s min %.3f  mean %.3f  max %.3f ns, spread %.3f ns over %d pins; latest %s" $clock $group \
      $low $average $high [expr {$high - $low}] [llength $times] [lindex $latest 1]]
    lappend latency_rows [list $clock $group [llength $times] [format %.4f $low] [format %.4f $average] [format %.4f $high] \
      [format %.4f [expr {$high - $low}]] [lindex $earliest 1] [lindex $latest 1]]
  }
}
write_table latency {clock sinks pins min_ns mean_ns max_ns spread_ns earliest latest} $latency_rows

# Estimate the power
# This is an estimate at the tree step, not sign-off's power.
say ""
say "Power estimate at $corner_name: clocks at their SDC periods, OpenSTA's default data activity, parasitics from $cap_source"
say "  (an estimate for comparing tree settings, not sign-off's power; the gates' enables are not applied,"
say "  so every clock pin toggles at its clock's rate)"
foreach clock $clocks {
  say [format "  %s period %.4f ns" $clock [get_property [get_clocks $clock] period]]
}
with_output_to_variable power_text { report_power }
set power_rows {}
foreach line [split $power_text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    lappend power_rows [list $group $internal $switching $leakage $total]
  }
}
set groups [lmap row $power_rows { lindex $row 0 }]
if {"Clock" ni $groups || "Total" ni $groups} {
  fail "report_power gave no Clock or Total group"
} else {
  say [format "  %-14s %12s %12s %12s %12s" group "internal W" "switching W" "leakage W" "total W"]
  foreach row $power_rows {
    foreach value [lrange $row 1 end] {
      if {![string is double $value]} {
        fail "report_power gave '$value' for [lindex $row 0]"
      }
    }
    say [format "  %-14s %12s %12s %12s %12s" {*}$row]
  }
  set clock_total [lindex [lindex $power_rows [lsearch $groups Clock]] 4]
  set all_total [lindex [lindex $power_rows [lsearch $groups Total]] 4]
  if {$all_total <= 0} {
    fail "report_power gave a total of $all_total W"
  } else {
    say [format "  clock network %.3f mW of %.3f mW (%.1f%%), estimate" [expr {$clock_total * 1e3}] [expr {$all_total * 1e3}] \
      [expr {100.0 * $clock_total / $all_total}]]
  }
}
write_table power {group internal_w switching_w leakage_w total_w} $power_rows

# Write the text report
set channel [open [file join $::env(OUT) census.txt] w]
puts $channel [join $report_lines \n]
close $channel
if {$failures} {
  puts "clock_census: $failures figures could not be measured"
  exit 1
}
puts "clock_census: report in $::env(OUT)"
