# Keep-outs around the SRAMs
# Rows within the keep-out of an SRAM are removed. The gap leaves room for the pins' wiring
# and for the power straps that reach each SRAM.
cut_rows -halo_width_x $::env(SRAM_KEEPOUT) -halo_width_y $::env(SRAM_KEEPOUT)

# Clear the east channel beside payload bank 0
# Every net between the control region and the payload channel passes bank 0 in one of the
# two channels, and the east one was full there. Without rows it carries no cell wiring and
# no via stacks from the rails to the TopMetal1 straps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(SRAM_KEEPOUT) * $micron)}]
set payload {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
    lappend payload $inst
  }
}
set bank_0 [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload] 0]
set sram [$bank_0 getBBox]
set cleared {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$sram xMax] && [$box yMax] > [$sram yMin] - $keepout
      && [$box yMin] < [$sram yMax] + $keepout} {
    lappend cleared $row
  }
}
foreach row $cleared {
  odb::dbRow_destroy $row
}
utl::info FLW 111 "removed [llength $cleared] rows beside [$bank_0 getName]"
