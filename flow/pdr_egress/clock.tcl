# Egress partition timing repair after the clock trees

# Bring stray leaf buffers back to their loads
# The tree builder places a leaf buffer at the middle of its registers, and where that falls on an
# SRAM, legalization puts it beyond the SRAM. In the first routed partition, 51 clock pins
# were over the 150 ps slew limit at the typical corner, behind leaf buffers up to 400 um
# from their registers (run record r07). Such a buffer, and the dummy loads beside it, move
# onto the register nearest the registers' middle, and the legalizer finds them room there.
set block [ord::get_db_block]
set moved 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set output [$buffer findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer || ![$iterm isInputSignal]} continue
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[string match clkbuf_* [$load getName]] || [string match delaybuf_* [$load getName]]} {
      set loads {}
      break
    } else {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $loads]}]
  set middle_y [expr {$sum_y / [llength $loads]}]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $middle_x) + abs($by - $middle_y) < 100 * [$block getDbUnitsPerMicron]} continue
  set nearest ""
  foreach load $loads {
    lassign [$load getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  lassign $nearest distance x y
  foreach cell [concat [list $buffer] $dummies] {
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
  }
  incr moved
}
utl::info FLW 130 "moved $moved clock buffers to their loads"
detailed_placement

# Read the constraints again on the built trees
# The port budgets then count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Bring the divided trees to the core tree's latency
# The divided clocks reach fewer registers than clk_core, so their trees are shallower and
# their registers are clocked earlier. The top's trunk delivers the three clocks to the pins at
# one time, so each divided clock gets a chain of buffers after its port, one stage at a time,
# until its mean arrival at the registers is within half a stage of clk_core's.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock ni [lmap c [get_property $pin clocks] { get_name $c }]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc delay_clock {port target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax]) - 20 * [$block getDbUnitsPerMicron]}]
  set port_net [$block findNet $port]
  set stage 0
  set last [mean_arrival $port]
  while {$stage < $::env(CLOCK_DELAY_MAX_STAGES)} {
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $master clock_delay_${port}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_${port}_net_$stage]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    incr stage
    estimate_parasitics -placement
    set now [mean_arrival $port]
    set step [expr {$now - $last}]
    set last $now
    if {$now + $step / 2.0 >= $target} break
  }
  utl::info FLW 131 [format "%s: %d delay stages, mean arrival %.3f ns against %.3f ns" $port $stage $last $target]
}

estimate_parasitics -placement
set core_mean [mean_arrival clk_core]
foreach clock {clk_half clk_quarter} {
  set mean [mean_arrival $clock]
  utl::info FLW 132 [format "%s mean arrival %.3f ns, clk_core %.3f ns" $clock $mean $core_mean]
  if {$mean < $core_mean - 0.05} {
    delay_clock $clock $core_mean
  }
}
detailed_placement

# Free the test controls
# Shift paths between neighbouring flops then get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
