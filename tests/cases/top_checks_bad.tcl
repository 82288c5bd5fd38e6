# Layout faults for the top's checks

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Remove the diode of one partition input
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    puts "removing diode [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}

# Add a wide TopMetal2 line 3 um beside the first wide strap, over 100 um of its length
set layer [[$block getTech] findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || min([$box getDX], [$box getDY]) <= 5 * $micron} continue
      set strap $box
      set strap_net $net
      break
    }
    if {[info exists strap]} break
  }
  if {[info exists strap]} break
}
set swire [odb::dbSWire_create $strap_net ROUTED]
if {[$strap getDX] < [$strap getDY]} {
  set x [expr {[$strap xMax] + 3 * $micron}]
  set y [$strap yMin]
  odb::dbSBox_create $swire $layer $x $y [expr {$x + 6 * $micron}] [expr {$y + 100 * $micron}] STRIPE
} else {
  set x [$strap xMin]
  set y [expr {[$strap yMax] + 3 * $micron}]
  odb::dbSBox_create $swire $layer $x $y [expr {$x + 100 * $micron}] [expr {$y + 6 * $micron}] STRIPE
}
puts "added a TopMetal2 line beside a strap of [$strap_net getName]"
