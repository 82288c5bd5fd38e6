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
