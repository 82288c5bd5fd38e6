# Scan flops of the top

# Replace every flop with its scan twin before the grid is built, since scan_replace fails on
# IHP once the grid exists. The chains are stitched after global placement.
scan_replace

# Count the scan flops
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr count
  }
}
puts "Scan flops: $count"
