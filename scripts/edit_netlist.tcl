# Edited copy of a netlist

suppress_message ORD 2011
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

puts "editing $::env(NETLIST) with $::env(EDIT)"
source $::env(EDIT)

write_verilog $::env(OUT)
puts "wrote $::env(OUT)"
