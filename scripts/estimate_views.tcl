# Netlist and estimated parasitics of a flow database

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
puts "views of [[ord::get_db_block] getName] from $::env(ODB)"

# Write the netlist
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST)"

# Estimate parasitics from the placement with the platform's wire resistance and capacitance
# These stand in for extracted parasitics until the level is routed, so every corner gets the
# same estimate.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "wrote $::env(SPEF)"
