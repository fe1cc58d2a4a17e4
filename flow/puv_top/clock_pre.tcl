# Before the clock tree: the quadrants' clock pins leave core_clk, so that the tree builder
# builds the top's own tree without padding it to the quadrants' insertion delay; clock.tcl
# hangs them on a trunk of their own once the tree is built.
set ::quadrant_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "puv_quadrant"} continue
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend ::quadrant_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 30 "Quadrant clock pins taken off the tree: [llength $::quadrant_clock_pins]."

# The tree builder and every estimate of this session (clock.tcl) take the clock wire RC of the
# routed tree.
source $::env(PUV_ROOT)/flow/puv_top/clock_rc.tcl
