# Macro and supply faults for the flow checks

set block [ord::get_db_block]

# Move the descriptor SRAM onto payload bank 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x48_* $master]} {
    set descriptor $inst
  } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
    set bank $inst
  }
}
set box [$bank getBBox]
$descriptor setPlacementStatus PLACED
$descriptor setLocation [$box xMin] [$box yMin]
$descriptor setPlacementStatus FIRM

# Take one cell off the ground net
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# Take one register off its clock
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
