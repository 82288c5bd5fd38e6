# Routed utilization of the partition

set target 54.0
set tolerance 2.0

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  puts "FAIL: no partition database given"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "utilization of [$block getName] from $::env(ODB)"
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "editing the database with $::env(EDIT)"
  source $::env(EDIT)
}

# Add up standard cells and SRAM footprints
# Fill and decap cells (class CORE SPACER) are not counted.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set spacers 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr spacers
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
  puts "FAIL: no standard cells or no free core area"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "%d standard cells, %.0f um2" $cells $cell_area]
puts [format "%d SRAMs, %.0f um2" $macros $macro_area]
puts [format "core %.0f um2, %.0f um2 less the SRAMs" $core_area $free_area]
puts "$spacers fill and decap cells left out"
set figure [format %.2f $utilization]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL: utilization $figure%, more than $tolerance points from $target%"
  exit 1
}
puts "utilization: $figure%, within $tolerance points of $target%"
