# Core reset pin cut from the partition's logic

# Tie every load of the rst_core_n port high instead
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_cut_tie]
set high [odb::dbNet_create $block reset_cut_high]
[$tie findITerm L_HI] connect $high
foreach pin [[[$block findBTerm rst_core_n] getNet] getITerms] {
  if {[$pin isInputSignal]} {
    $pin disconnect
    $pin connect $high
    puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] tied high"
  }
}
