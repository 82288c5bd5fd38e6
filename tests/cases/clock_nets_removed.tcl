# Clock nets without their loads

# Disconnect every cell from every clock net, keeping the ports
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  incr removed
}
puts "$removed clock nets left without loads"
