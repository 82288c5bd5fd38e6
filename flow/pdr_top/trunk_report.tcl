# Clock arrival along the trunks at one corner in one mode

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TRUNK_MODE)

# Load the top with the mode's constraints on its built trees
# One corner is loaded, because with two the generated clocks mix the corners' latencies.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics extracted
} else {
  set_wire_rc -clock -resistance $::env(TRUNK_CLOCK_WIRE_R) -capacitance $::env(TRUNK_CLOCK_WIRE_C)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Trunks of $stage in $mode at $::env(CORNERS), $parasitics"

# Read each clock pin's insertion from the partition's view at this corner
set corner $::env(CORNERS)
set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *pdr_egress_$corner.lib]
set channel [open $view]
set text [read $channel]
close $channel
foreach clock {clk_core clk_half clk_quarter} {
  if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> insertion]} {
    error "no clock tree arc for $clock in $view"
  }
  set partition_insertion($clock) $insertion
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the arrival at every buffer of each trunk and at the partitions' pins
set block [ord::get_db_block]
foreach clock {core half quarter} {
  set line "trunk_$clock:"
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
    if {![string match trunk_${clock}_* $inst]} continue
    append line [format " %s %.3f" [string range $inst [string length trunk_${clock}_] end] \
      [get_property [get_pins $inst/A] arrival_max_rise]]
  }
  puts $line
  set arrivals {}
  foreach partition {0 1 2 3} {
    lappend arrivals [get_property [get_pins u_egress_$partition/clk_$clock] arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [mean $arrivals]
  puts [format "clk_%s pins: %s ns, spread %.3f ns, with the view's %.3f ns at the registers %.3f ns" \
    $clock [join [lmap arrival $arrivals { format %.3f $arrival }] " "] [expr {$high - $low}] \
    $partition_insertion(clk_$clock) [expr {$mean + $partition_insertion(clk_$clock)}]]
}

# Report the arrival at the top's own registers, by clock
set times {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend times [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
dict for {clock list} $times {
  set list [lsort -real $list]
  puts [format "%s top registers: %d, %.3f to %.3f ns, mean %.3f ns" $clock [llength $list] \
    [lindex $list 0] [lindex $list end] [mean $list]]
}

# Report the worst slack of each kind
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
