# The scan input of flop 500 of chain 2 is left open, which breaks the chain there.
set block [ord::get_db_block]

set members {}
set chain -1
set listing [open $::env(NETLIST_CHAINS)]
while {[gets $listing line] >= 0} {
  regexp {^chain (\d+) } $line -> chain
  if {$chain == 2 && [regexp {^  flop (\S+)$} $line -> name]} { lappend members $name }
}
close $listing

set flop [$block findInst [lindex $members 500]]
[$flop findITerm SCD] disconnect
puts "opened the scan input of [$flop getName] in chain 2"
