# The flop behind mbist_fail[0] loses its reset to a tie cell, so the sticky fail bit keeps its
# unknown power-up value after reset.
set block [ord::get_db_block]

# from the port back through buffers
set net [[$block findBTerm {mbist_fail[0]}] getNet]
set flop [[$net getFirstOutput] getInst]
while {[string match sg13g2_buf_* [[$flop getMaster] getName]]} {
  set net [[$flop findITerm A] getNet]
  set flop [[$net getFirstOutput] getInst]
}
if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
  error "mbist_fail\[0\] comes from [$flop getName], not a flop"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] netlist_no_reset_tie]
set high [odb::dbNet_create $block netlist_no_reset_high]
[$tie findITerm L_HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "tied the reset of [$flop getName] high"
