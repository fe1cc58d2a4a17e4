# A placed quadrant whose A1 SRAM is mirrored, so that its pins face away from the A channel
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend srams [$inst getName] }
}
set sram [$block findInst [lindex [lsort $srams] 1]]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation [$box xMin] [$box yMin]
$sram setPlacementStatus FIRM
