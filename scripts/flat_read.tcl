# Flat design from the netlists and parasitics of both levels

foreach name {LIBERTY TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LIBERTY) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

# Read the cells and both levels' netlists
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design pdr_top]} {
  puts "FAIL: the top does not link"
  exit 1
}

# Find the partition instances
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pdr_egress"} {
    lappend partitions [get_full_name $cell]
  }
}
puts "partitions: [join $partitions {, }]"
if {[llength $partitions] != 4} {
  puts "FAIL: the top holds [llength $partitions] partitions, not 4"
  exit 1
}

# Apply an edit to the linked design
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the design with $::env(EDIT)"
  source $::env(EDIT)
}

# List the drivers without parasitics
# Unloaded nets, such as those of unused inputs and the tree builder's dummy loads, have none,
# so with loaded set only the drivers of loads are listed.
proc unannotated_drivers {loaded_only} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  set last [lsearch -regexp $lines {^Found \d+ partially}]
  if {$first < 0 || $last < $first} {
    puts "FAIL: the parasitic annotation report could not be read"
    exit 1
  }
  set names [lmap line [lrange $lines $first+1 $last-1] { string trim $line }]
  if {!$loaded_only} {
    return $names
  }
  set loaded {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}
set drivers [llength [unannotated_drivers 0]]

# Read the parasitics, each partition's under its instance
puts "reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  puts "reading $::env(PARTITION_SPEF) for $instance"
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# Check that the parasitics belong to these netlists
set unannotated [unannotated_drivers 1]
puts "[llength $unannotated] of $drivers drivers without parasitics on a loaded net"
foreach name [lrange $unannotated 0 4] {
  puts "  $name"
}
if {[llength $unannotated] > 0.01 * $drivers} {
  puts "FAIL: [llength $unannotated] of $drivers drivers have no parasitics on a loaded net, so a parasitics file does not fit its netlist"
  exit 1
}

# Read the constraints
# With the clocks propagated, the SDC's port budgets count from the mean arrival of the built
# trees. A level that has no tree yet is timed with ideal clocks.
set ::clock_tree_built $propagated
puts "reading $::env(SDC) with [expr {$propagated ? {propagated} : {ideal}}] clocks"
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
