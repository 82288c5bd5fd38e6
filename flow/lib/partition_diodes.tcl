# Antenna diodes at the partitions of the final top

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the top with $::env(EDIT)"
  source $::env(EDIT)
}

# Return the diodes on a net
proc diodes_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Return the distance from a point to the nearest diode on the net
proc diode_distance {net x y} {
  set nearest Inf
  foreach diode [diodes_on $net] {
    set box [$diode getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# Check a diode beside every partition input and every gate that a partition drives
# A diode counts within 50 um, because the rows along a partition edge are crowded with the
# repeaters, and legalization moves some diodes two or three rows away.
set reach [expr {50 * $dbu}]
set inputs 0
set gates 0
set missing 0
set farthest 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pdr_egress"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      incr inputs
      lassign [$iterm getAvgXY] found x y
      set distance [diode_distance $net $x $y]
      if {$distance > $reach} {
        incr missing
        fail "[$partition getName]/[[$iterm getMTerm] getName] has no diode within 50 um"
      } else {
        set farthest [expr {max($farthest, $distance)}]
      }
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      set master [$cell getMaster]
      if {![$sink isInputSignal] || ![$master isCore] || [$master getName] eq "sg13g2_antennanp"} continue
      incr gates
      lassign [$sink getAvgXY] found x y
      set distance [diode_distance $net $x $y]
      if {$distance > $reach} {
        incr missing
        fail "[$cell getName]/[[$sink getMTerm] getName], driven by [$partition getName], has no diode within 50 um"
      } else {
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
}
if {$inputs == 0} {
  fail "no partition inputs found"
}
if {$missing == 0 && $inputs > 0} {
  pass [format "a diode stands beside each of %d partition inputs and %d gates that the partitions drive, at most %.1f um away" \
    $inputs $gates [expr {$farthest / $dbu}]]
}

if {$failures} {
  puts "$failures diode checks failed"
  exit 1
}
puts "Every partition pin has its diode"
