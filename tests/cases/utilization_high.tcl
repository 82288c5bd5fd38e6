# Extra cells worth twelve percent of the free core

# Add large buffers until their area reaches twelve percent of the core less the SRAMs
set master [[ord::get_db] findMaster sg13g2_buf_16]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free [expr {$free - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set size [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.12 * $free / $size))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
puts "$count sg13g2_buf_16 cells added"
