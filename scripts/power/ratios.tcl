# Idle and partial-load standard-cell power against full load, summed over the top and the quadrants
#
# Arguments: the result folders of the full, partial and idle runs, each with top.txt and
# quadrant.txt from power.tcl. Limits in percent come from POWER_IDLE_PCT and
# POWER_PARTIAL_PCT, and POWER_MIN_ANNOTATED_PCT is the least share of nets that must carry
# simulated activity.

proc fail {message} {
  puts "POWER RATIOS FAIL: $message"
  exit 1
}

proc read_level {path} {
  if {![file exists $path]} { fail "missing $path" }
  set file [open $path]
  set header [gets $file]
  if {![regexp {parasitics (\S+)} $header -> parasitics]} { fail "no header in $path" }
  set rows {}
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) std_cell_mw ([0-9.eE+-]+) macro_mw \S+ total_mw \S+ .* annotated_pct ([0-9.]+) } $line -> label mw pct]} {
      fail "unread line in $path: $line"
    }
    lappend rows [list $label $mw $pct]
  }
  close $file
  return [list $parasitics $rows]
}

if {[llength $argv] != 3} { fail "expected the full, partial and idle result folders" }
set least $::env(POWER_MIN_ANNOTATED_PCT)
set sums [dict create]
set sources {}
puts [format "%-9s %-8s %10s %11s" run part std_cell_mw annotated]
foreach run {full partial idle} folder $argv {
  set sum 0.0
  set parts 0
  foreach level {top quadrant} expected {1 4} {
    lassign [read_level [file join $folder $level.txt]] parasitics rows
    if {[llength $rows] != $expected} { fail "$folder/$level.txt has [llength $rows] rows, expected $expected" }
    lappend sources $parasitics
    foreach row $rows {
      lassign $row label mw pct
      puts [format "%-9s %-8s %10.3f %10.1f%%" $run $label $mw $pct]
      if {$pct < $least} { fail "$run $label: only $pct% of nets carry simulated activity" }
      set sum [expr {$sum + $mw}]
      incr parts
    }
  }
  if {$sum <= 0} { fail "$run: no power" }
  dict set sums $run $sum
  puts [format "%-9s %-8s %10.3f" $run sum $sum]
}

set full [dict get $sums full]
set partial_pct [expr {100.0 * [dict get $sums partial] / $full}]
set idle_pct [expr {100.0 * [dict get $sums idle] / $full}]
set verdict PASS
if {$idle_pct > $::env(POWER_IDLE_PCT) || $partial_pct > $::env(POWER_PARTIAL_PCT)} { set verdict FAIL }
puts [format "POWER RATIOS %s: idle %.1f%% (limit %s%%), partial %.1f%% (limit %s%%) of full load %.2f mW, parasitics %s" \
  $verdict $idle_pct $::env(POWER_IDLE_PCT) $partial_pct $::env(POWER_PARTIAL_PCT) $full [join [lsort -unique $sources] /]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
