# After global placement: port and SRAM read registers to their pins, then the scan chains in
# placement order
source $::env(PUV_ROOT)/flow/lib/pin_registers.tcl
source $::env(PUV_ROOT)/flow/lib/scan.tcl
