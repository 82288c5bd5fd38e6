# Cell delays of a netlist for simulation

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the parasitics of each level
if {$::env(SPEF) ne ""} {
  puts "reading $::env(SPEF)"
  read_spef $::env(SPEF)
}
if {$::env(PARTITION_SPEF) ne ""} {
  foreach instance $::env(PARTITIONS) {
    puts "reading $::env(PARTITION_SPEF) for $instance"
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

write_sdf -no_timestamp -no_version -include_typ -digits 3 $::env(SDF)
puts "wrote $::env(SDF)"
