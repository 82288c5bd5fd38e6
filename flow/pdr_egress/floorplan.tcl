# Egress partition scan flops

# Swap every flop for its scan twin
# This comes before the power grid, since scan_replace crashes on this kit once the grid exists.
scan_replace

# Connect the scan enables
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr count
  }
}
utl::info FLW 110 "connected $count scan flops to scan_en"
