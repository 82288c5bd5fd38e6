# Partition pin without its diode

set block [ord::get_db_block]

# Remove every diode on the net of the first partition's bc_valid pin
set partition [$block findInst u_egress_0]
set net [[$partition findITerm bc_valid] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    puts "removing diode [$inst getName] from [$net getName]"
    odb::dbInst_destroy $inst
  }
}
