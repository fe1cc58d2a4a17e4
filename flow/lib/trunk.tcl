# Clock trunk for the top's hardened blocks (flow/puv_top/clock.tcl); uses branch_buffer of
# flow/lib/clock_procs.tcl

# A trunk of its own for the hardened blocks' clock pins. The tree builder took the blocks' clock
# pins as sinks with their views' insertion delay (2.0 ns at slow) and padded every other branch
# with delay buffers to meet them: about 300 chains, the top's registers at 4.4 to 7.4 ns after
# placement, and 1.75 ns between two registers of the register port once routed. Here the pins
# leave the tree (clock_pre.tcl) and hang on a run of large buffers from the port: down from the
# port to just above the pins' row, then west and east along it, each pin on the trunk net at
# its own x. iterms lists the pins, step is the buffers' spacing (um).
proc ::quadrant_trunk {port_net iterms master step name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  set top 0
  foreach iterm $iterms {
    set pbox [$iterm getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}]
    set y [expr {[$pbox yMax] / double($dbu)}]
    set top [expr {max($top, $y)}]
    lappend pins [list $x $iterm]
  }
  set ty [expr {$top + 12.0}]
  set core [$block getCoreArea]
  set py [expr {min($py, [$core yMax] / double($dbu) - 10.0)}]
  # down from the port
  set net $port_net
  set count 0
  set length [expr {$py - $ty}]
  for {set k 1} {$k * $step < $length} {incr k} {
    set net [::branch_buffer $master $net $px [expr {$py - $k * $step}] ${name}_$count]
    incr count
  }
  set junction [::branch_buffer $master $net $px $ty ${name}_$count]
  incr count
  # west and east, nearest pin first
  set west [lsort -real -decreasing -index 0 [lmap pin $pins { if {[lindex $pin 0] < $px} { set pin } else continue }]]
  set east [lsort -real -increasing -index 0 [lmap pin $pins { if {[lindex $pin 0] >= $px} { set pin } else continue }]]
  foreach side [list $west $east] {
    set net $junction
    set x $px
    foreach pin $side {
      lassign $pin target iterm
      set sign [expr {$target < $x ? -1 : 1}]
      set distance [expr {abs($target - $x)}]
      for {set k 1} {$k * $step < $distance - $step / 3.0} {incr k} {
        set net [::branch_buffer $master $net [expr {$x + $sign * $k * $step}] $ty ${name}_$count]
        incr count
      }
      if {$distance >= $step / 3.0} {
        set net [::branch_buffer $master $net $target $ty ${name}_$count]
        incr count
      }
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      set x $target
    }
  }
  utl::info FLW 29 "Trunk to [llength $iterms] block clock pins: $count $master."
  return $count
}
