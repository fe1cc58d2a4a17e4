# After global placement: port and SRAM read registers to their pins, then the scan chains in
# placement order
source $::env(PUV_ROOT)/flow/lib/pin_registers.tcl
source $::env(PUV_ROOT)/flow/lib/scan.tcl

# Registers that the floorplan fixed to steer global placement move freely from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
