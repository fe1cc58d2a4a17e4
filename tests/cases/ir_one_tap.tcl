# Bad input for the IR check: the grid fed at its first feed point alone on each rail
foreach net {VDD VSS} {
  dict set sources $net [lrange [dict get $sources $net] 0 0]
}
