# Chain tables and flop probes for the netlist scan bench, from the flow's scan_chains.txt
#
# tclsh scan_probes.tcl OUT.svh CHAINS_FILE HIERARCHY PORT_OFFSET [CHAINS_FILE HIERARCHY PORT_OFFSET ...]
# Chain N of a file drives scan_in[PORT_OFFSET + k] for its own scan_in[k], and its flops are
# reached below HIERARCHY (dut, or dut.u_quad1 for a quadrant inside the top).

proc verilog_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} { return $plain }
  return "\\$plain "
}

set out_file [lindex $argv 0]
set chains {}
foreach {chains_file hierarchy offset} [lrange $argv 1 end] {
  set in [open $chains_file]
  set current {}
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> index in_port out_port length]} {
      if {$current ne {}} { lappend chains $current }
      set current [dict create file $chains_file chain $index hierarchy $hierarchy \
        in [expr {$offset + $in_port}] out [expr {$offset + $out_port}] length $length flops {} lockups 0]
    } elseif {[regexp {^  flop (\S+)$} $line -> name] && $current ne {}} {
      dict lappend current flops $name
    } elseif {[regexp {^  lockup (\S+)$} $line -> name] && $current ne {}} {
      dict incr current lockups
    } else {
      error "$chains_file:$number: unexpected line '$line'"
    }
  }
  close $in
  if {$current eq {}} { error "$chains_file: no chain" }
  lappend chains $current
}

# every listed length must match its members
set longest 0
set members 0
foreach chain $chains {
  set count [llength [dict get $chain flops]]
  if {$count != [dict get $chain length]} {
    error "[dict get $chain file]: chain [dict get $chain chain] lists length [dict get $chain length] but $count flops"
  }
  set longest [expr {max($longest, $count)}]
  incr members $count
}

set out [open $out_file w]
puts $out "// Written by tb/netlist/scan_probes.tcl from [join [lsort -unique [lmap chain $chains {dict get $chain file}]] {, }]"
puts $out "localparam int CHAINS = [llength $chains];"
puts $out "localparam int LONGEST = $longest;"
puts $out "localparam int MEMBERS = $members;"
puts $out ""
puts $out "int chain_in \[0:CHAINS-1\];"
puts $out "int chain_out \[0:CHAINS-1\];"
puts $out "int chain_length \[0:CHAINS-1\];"
puts $out "int chain_lockups \[0:CHAINS-1\];"
puts $out "int chain_first \[0:CHAINS-1\];"
puts $out "string chain_name \[0:CHAINS-1\];"
puts $out "string member_name \[0:MEMBERS-1\];"
puts $out "logic \[LONGEST-1:0\] position \[0:CHAINS-1\];"
puts $out ""

# tables
puts $out "initial begin"
set first 0
set c 0
foreach chain $chains {
  set label "[dict get $chain hierarchy] chain [dict get $chain chain]"
  puts $out "    chain_in\[$c\] = [dict get $chain in];"
  puts $out "    chain_out\[$c\] = [dict get $chain out];"
  puts $out "    chain_length\[$c\] = [dict get $chain length];"
  puts $out "    chain_lockups\[$c\] = [dict get $chain lockups];"
  puts $out "    chain_first\[$c\] = $first;"
  puts $out "    chain_name\[$c\] = \"$label\";"
  foreach flop [dict get $chain flops] {
    puts $out "    member_name\[$first\] = \"[string map {\\ {}} $flop]\";"
    incr first
  }
  incr c
}
puts $out "end"
puts $out ""

# flop contents, position 0 next to scan_in
puts $out "task automatic sample_positions();"
set c 0
foreach chain $chains {
  set hierarchy [dict get $chain hierarchy]
  set terms {}
  set pad [expr {$longest - [dict get $chain length]}]
  if {$pad > 0} { lappend terms "${pad}'d0" }
  foreach flop [lreverse [dict get $chain flops]] {
    lappend terms "$hierarchy.[verilog_name $flop].Q"
  }
  puts $out "    position\[$c\] = \{"
  puts $out "        [join $terms ",\n        "]\};"
  incr c
}
puts $out "endtask"
close $out
