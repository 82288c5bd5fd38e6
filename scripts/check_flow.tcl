# Constraint, macro and supply checks of a placed block

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

# Read the placed block
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "checking [$block getName] from $::env(ODB) with $::env(SDC)"
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the placed block with $::env(EDIT)"
  source $::env(EDIT)
}

# Read the constraints and catch names that match nothing
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
if {[llength $unmatched]} {
  fail "[llength $unmatched] constraints match nothing"
  foreach line $unmatched {
    puts "  $line"
  }
} else {
  pass "every constraint matches an object"
}

# Look for unconstrained endpoints
# The timer lists an endpoint that only a set_max_delay bounds, such as a synchronizer's first
# stage behind an asynchronous port, so such an endpoint counts as constrained here.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
set loose {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $name]
  }
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] > 1e6} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  fail "[llength $loose] unconstrained endpoints"
  foreach name [lrange $loose 0 20] {
    puts "  $name"
  }
} else {
  pass "no unconstrained endpoint"
}

# Hold the macros to legal places
set before $failures
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed R0
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name has orientation [$inst getOrient], which its LEF does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] < 0 && [overlap [$first getBBox] [$second getBBox]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]]} {
      fail "cell [$inst getName] overlaps macro [$macro getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "the placement is not legal ($message)"
}
if {$failures == $before} {
  pass "[llength $macros] macros fixed, inside the core and apart"
}

# Hold every supply pin to a supply net
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$pin getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply [$net getName] is not connected throughout ($message)"
    } else {
      pass "supply [$net getName] reaches every instance"
    }
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks passed"
