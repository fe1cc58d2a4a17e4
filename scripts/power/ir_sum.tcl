# Top plus quadrant static IR drop per rail, against the specification's total and its split
#
# The sum takes the top's worst drop anywhere, which is at least its drop at the quadrants'
# pins, so it never reads low. The drop at the quadrants' pins is printed beside it.
#
# Arguments: the quadrant's and the top's results from ir.tcl, then the quadrant's and the top's
# limits files, whose ir_drop_pct is each level's share at full-load power. IR_TOTAL_PCT is
# the limit on the sum at the scaled power.

proc fail {message} {
  puts "IR DROP FAIL: $message"
  exit 1
}

proc read_limit {path} {
  if {![file exists $path]} { fail "missing $path" }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*(\S+)\s*(#.*)?$} $text -> value]} { fail "no ir_drop_pct in $path" }
  if {![string is double -strict $value] || $value <= 0} { fail "ir_drop_pct in $path is not a percentage: $value" }
  return $value
}

proc read_result {path} {
  if {![file exists $path]} { fail "missing $path" }
  set file [open $path]
  set header [gets $file]
  if {![regexp {parasitics (\S+) db (\S+) scale (\S+) supply_v (\S+)} $header -> parasitics db scale supply]} {
    fail "no header in $path"
  }
  gets $file
  set drops [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(VDD|VSS) drop_mv (\S+) drop_pct (\S+) full_load_mv \S+ feed_points (\d+) power_mw (\S+) block_pins_mv (\S+)} $line -> net mv pct points mw block_mv]} {
      fail "unread line in $path: $line"
    }
    dict set drops $net [list $mv $pct $points $mw $block_mv]
  }
  close $file
  foreach net {VDD VSS} {
    if {![dict exists $drops $net]} { fail "no $net result in $path" }
  }
  return [list $parasitics $db $scale $drops]
}

if {[llength $argv] != 4} { fail "expected two results and two limits files" }
lassign $argv quadrant_result top_result quadrant_limits top_limits
lassign [read_result $quadrant_result] quadrant_parasitics quadrant_db quadrant_scale quadrant_drops
lassign [read_result $top_result] top_parasitics top_db top_scale top_drops
if {$quadrant_scale != $top_scale} { fail "the levels ran at different scales" }
set scale $top_scale
set quadrant_share [expr {$scale * [read_limit $quadrant_limits]}]
set top_share [expr {$scale * [read_limit $top_limits]}]
set total_limit $::env(IR_TOTAL_PCT)

set verdict PASS
set figures {}
puts [format "%-4s %-9s %9s %8s %8s %11s %9s %15s" rail level drop_mv drop_pct share feed_points power_mw quadrant_pins_mv]
foreach net {VDD VSS} {
  lassign [dict get $quadrant_drops $net] quadrant_mv quadrant_pct quadrant_points quadrant_mw
  lassign [dict get $top_drops $net] top_mv top_pct top_points top_mw top_block_mv
  puts [format "%-4s %-9s %9.3f %7.3f%% %7.3f%% %11d %9.2f" $net quadrant $quadrant_mv $quadrant_pct $quadrant_share $quadrant_points $quadrant_mw]
  puts [format "%-4s %-9s %9.3f %7.3f%% %7.3f%% %11d %9.2f %15.3f" $net top $top_mv $top_pct $top_share $top_points $top_mw $top_block_mv]
  set sum [expr {$quadrant_pct + $top_pct}]
  puts [format "%-4s %-9s %9.3f %7.3f%% %7.3f%%" $net sum [expr {$quadrant_mv + $top_mv}] $sum $total_limit]
  if {$sum > $total_limit || $quadrant_pct > $quadrant_share || $top_pct > $top_share} { set verdict FAIL }
  lappend figures [format "%s %.3f%% (top %.3f%%, quadrant %.3f%%)" $net $sum $top_pct $quadrant_pct]
}
puts [format "IR DROP %s at %s x full load: %s against %s%% (split %.2f%% top, %.2f%% quadrant), parasitics %s" \
  $verdict $scale [join $figures ", "] $total_limit $top_share $quadrant_share \
  [join [lsort -unique [list $top_parasitics $quadrant_parasitics]] /]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
