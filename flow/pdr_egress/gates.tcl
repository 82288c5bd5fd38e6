# Egress partition clock gates

# Put each clock gate at the middle of its registers
# Placement leaves a gate between its enable logic and its registers, and the tree builder
# then roots the gated tree at the registers' middle. In the partition of run record r13, a
# size-1 gate drove up to 300 um of wire to that root, 0.2 to 0.7 ns of the core tree's spread.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  $gate setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  incr moved
}
utl::info FLW 133 "moved $moved clock gates to their registers"
detailed_placement
