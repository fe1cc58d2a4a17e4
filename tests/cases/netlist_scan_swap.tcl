# Flops 300 and 600 of chain 1 trade places: the chain keeps its length and passes its stream
# intact, so only the flop contents show the wrong order.
set block [ord::get_db_block]

set members {}
set chain -1
set listing [open $::env(NETLIST_CHAINS)]
while {[gets $listing line] >= 0} {
  regexp {^chain (\d+) } $line -> chain
  if {$chain == 1 && [regexp {^  flop (\S+)$} $line -> name]} { lappend members $name }
}
close $listing

proc swap_scan_inputs {block first second} {
  set first_pin [[$block findInst $first] findITerm SCD]
  set second_pin [[$block findInst $second] findITerm SCD]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
}

swap_scan_inputs $block [lindex $members 300] [lindex $members 600]
swap_scan_inputs $block [lindex $members 301] [lindex $members 601]
puts "swapped [lindex $members 300] and [lindex $members 600] in chain 1"
