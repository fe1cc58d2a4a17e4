# A copy of the quadrant's SPEF with its header and name map but no nets, as if one quadrant
# had not been extracted
#
# tclsh tests/cases/flat_quadrant_spef_stripped.tcl SPEF COPY

lassign $argv source copy
set input [open $source]
set output [open $copy w]
set nets 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET*} $line]} {
    incr nets
    break
  }
  puts $output $line
}
close $input
close $output
if {!$nets} { error "no *D_NET in $source" }
