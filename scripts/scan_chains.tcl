# Scan chains of a netlist

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Follow a net through buffers and inverters to its loads and output ports
# Each load comes with the number of inverters passed on the way.
proc loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current inversions]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet] $inversions
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      } else {
        lappend found [list pin $pin $inversions]
      }
    }
  }
  return $found
}

# Read the netlists
# Masters without Liberty are expected here, since only the connections are traced.
suppress_message ORD 2011
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  puts "reading $netlist"
  read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]

# Find the scan flops and the scan inputs
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 1
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend inputs $chain
  }
}
set inputs [lsort -integer $inputs]
puts "[dict size $scan_flops] scan flops, [llength $inputs] scan inputs"
if {[llength $inputs] == 0} {
  fail "the netlist has no scan_in port"
}

# Trace each chain from its scan input
# A chain stops with a failure where a net has no scan load, or more than one.
set chained {}
set table {}
foreach chain $inputs {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set last ""
  set complete 0
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind object inversions
      if {($kind eq "port" && [string match scan_out* $object]) || ($kind eq "pin" && [[$object getMTerm] getName] eq "SCD")} {
        lappend next $load
      }
    }
    set after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $after ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
        break
      }
      set complete 1
      break
    }
    set inst [$object getInst]
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $chain passes [$inst getName] a second time"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$complete} {
    puts "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\][expr {$parity ? ", inverted" : ""}]"
    lappend table [list $chain $length $parity]
  }
}

# Count the scan flops on no chain
set missing [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$missing} {
  fail "$missing scan flops lie on no chain"
}

# Write the chain table for the shift simulation
set out [open $::env(CHAINS) w]
foreach row $table {
  puts $out $row
}
close $out

if {$failures} {
  puts "scan_chains: $failures failures"
  exit 1
}
puts "scan_chains: [llength $table] chains traced"
