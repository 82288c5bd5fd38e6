# Table SRAM clocks off the tree

# Take the SRAMs' clock pins off their net, so that the tree builder leaves them out. It would
# put them on the partitions' tree, behind a chain of delay buffers that stands for the
# partitions' insertion. The clock step hangs them on the register tree instead, so that each
# SRAM is clocked with the registers around it.
set ::table_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set net_name [[[$inst findITerm A_CLK] getNet] getName]
  lappend ::table_clocks [list [$inst getName] $net_name]
  disconnect_pin $net_name [$inst getName]/A_CLK
}
puts "Took [llength $::table_clocks] SRAM clock pins off the tree"
