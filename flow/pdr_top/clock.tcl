# Top level timing repair after the clock trees

# Hang the table SRAMs on the register tree
# Each SRAM takes its clock from the net that feeds the nearest leaf buffer of its tap's local
# tree, one buffer ahead of the registers around it. That lead of a tenth or two of a
# nanosecond goes to the SRAMs' 1 ns hold time and keeps them within the skew budget of the
# registers that they exchange data with.
set block [ord::get_db_block]
foreach entry $::table_clocks {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_leaf_*_${net_name}* [$buffer getName]]} continue
    set feed [[$buffer findITerm A] getNet]
    if {[llength [$feed getITerms]] > 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $feed]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 230 "no net of the local tree of $net_name has a load to spare for $name"
  }
  set feed_name [[lindex $nearest 1] getName]
  connect_pin $feed_name $name/A_CLK
  puts "Clocked $name from $feed_name"
}

# Read the constraints again on the built trees
# The port budgets then count from the mean arrival of each clock at its registers, and the
# test controls stay free, so that the scan chains get their hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Delay the local trees to the partitions' insertion
source [file join [file dirname [info script]] align.tcl]
estimate_parasitics -placement

# Give each register on an inner net of a local tree a buffer of its own
# The tree builder hangs a few registers on the nets that feed its leaf buffers. Such a net
# spans the leaf buffers' region, and in run r24 one of them, routed with a detour, gave a
# routing-table register 232.98 ps of clock slew at typical against sign-off's 150, where the
# placement estimate had read it well within the limit. A buffer beside each such register
# takes the long wire onto its input, which no limit judges, and puts the register one stage
# down, as deep as the registers on the leaf nets beside it. The rule follows the tree's
# structure, not an estimate: an inner net is one that also drives the tree's own buffers (a
# leaf net may drive the tree's dummy load cells, which do not make it inner).
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set registers {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set inner 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$inner} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins [$inst getName]/CLK]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_SPLIT_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts "Split [$inst getName] off [$net getName]"
    incr split
  }
}
puts "Gave $split registers on inner clock nets a buffer of their own"
if {$split > 0} {
  estimate_parasitics -placement
}

# Report the clock arrival at the partitions and SRAMs against the top's registers
source [file join [file dirname [info script]] balance.tcl]

# Repair setup and hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Free the trunk nets again
# The antenna step puts a diode on each partition clock pin's net, which a held net refuses
# (ODB-0373). The trunk buffers stay held.
foreach net_name $::trunk_nets {
  [[ord::get_db_block] findNet $net_name] setDoNotTouch 0
}
