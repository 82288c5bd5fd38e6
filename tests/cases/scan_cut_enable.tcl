# Scan enable cut from one flop

# Take a scheduler flop of bus 2
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [regexp {gen_bus\\?\[2\\?\]\.u_scheduler} [$inst getName]]} {
    set flop $inst
    break
  }
}

# Tie its scan enable low, so that it takes its functional input in shift
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "scan enable of [$flop getName] tied low"
