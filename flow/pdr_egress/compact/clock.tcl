# Egress partition clock trees, compact variant

# Share a wide branch point between parallel buffers
# The tree builder splits a root into up to 16 branches when no segment needs a buffer, and
# the cells' fanout limit is 8. A copy of the buffer beside it, on the same input, takes the
# branches nearest to it, so every register keeps the same number of stages.
set block [ord::get_db_block]
set limit $::env(CLOCK_FANOUT_LIMIT)
set copies 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set output [[$buffer findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $loads] <= $limit} continue
  set parts [expr {([llength $loads] + $limit - 1) / $limit}]
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $loads]
  set size [expr {([llength $sorted] + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set name [$buffer getName]_copy_$part
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    lassign [$buffer getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $net
    foreach load [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      $load disconnect
      $load connect $net
    }
    incr copies
  }
}
utl::info FLW 141 "added $copies parallel clock buffers at wide branch points"
global_connect

# Port buffer, sizing by load and padding of early leaves (compact/balance.tcl)
if {$::env(CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] balance.tcl]
}

source [file join [file dirname [info script]] .. clock.tcl]
