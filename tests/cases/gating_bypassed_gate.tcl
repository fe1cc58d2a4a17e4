# A netlist copy whose histogram count gate is replaced by a buffer, so that its flops run free
#
# tclsh tests/cases/gating_bypassed_gate.tcl NETLIST COPY

lassign $argv source copy
set gate {\u_matrix.u_count_gate.u_gate }

set file [open $source]
set text [read $file]
close $file

set start [string first "sg13g2_slgcp_1 $gate" $text]
if {$start < 0} { error "$gate not found in $source" }
set end [string first ";" $text $start]
set body [string range $text $start $end]
if {![regexp {\.CLK\(([^()]+)\)} $body -> clock] || ![regexp {\.GCLK\(([^()]+)\)} $body -> gated]} {
  error "cannot read the pins of $gate"
}
set text [string replace $text $start $end "sg13g2_buf_1 $gate (.A($clock), .X($gated));"]

set file [open $copy w]
puts -nonewline $file $text
close $file
