# A copy of an SDC of the top with core_clk at 5 ns, which no path of the design meets
#
# tclsh tests/cases/flat_tight_clock.tcl SDC COPY

lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set pattern {create_clock -name core_clk -period [0-9.]+}
if {![regsub $pattern $text {create_clock -name core_clk -period 5.0} text]} {
  error "no core_clk definition in $source"
}

set file [open $copy w]
puts -nonewline $file $text
close $file
