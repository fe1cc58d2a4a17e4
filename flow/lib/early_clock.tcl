# Macro clock pins held out of the register tree
#
# Before the tree we take the clock pins of the masters in EARLY_CLOCK_MASTERS off the clock
# net, so that the tree builder balances the registers alone. After the tree, the block's
# clock.tcl gives them a branch of their own and sets how far it leads the registers.

source $::env(PUV_ROOT)/flow/lib/clock_procs.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]
set ::early_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ni $::env(EARLY_CLOCK_MASTERS)} continue
  lappend ::early_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 20 "Clock pins held out of the tree: [llength $::early_clock_pins]."

