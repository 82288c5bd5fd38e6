# Scan data cut at one flop

# Take a dequeue flop
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match *u_dequeue* [$inst getName]]} {
    set flop $inst
    break
  }
}

# Feed its scan input from a tie cell instead of the flop before it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $low
puts "scan input of [$flop getName] tied low"
