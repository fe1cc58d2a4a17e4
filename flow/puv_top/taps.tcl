# Supply taps: six a rail on TopMetal2, at one sixth, one half and five sixths of the width on
# the outermost full-width grid strap of each rail along both long edges. They are the die's
# supply pins. A grid strap is one of the widest: the 5 um straps that pdngen adds in the south
# margin to join the margin's rows cross no quadrant pin, and taps on them fed the quadrants
# over 590 um of narrow strap (runs/ir_top.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {10 * $dbu}]
set grid [expr {max(1, round(0.005 * $dbu))}]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > 0.9 * $width} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set widest 0
  foreach strap $straps { set widest [expr {max($widest, [lindex $strap 1] - [lindex $strap 0])}] }
  set grid_straps {}
  foreach strap $straps {
    if {[lindex $strap 1] - [lindex $strap 0] >= $widest} { lappend grid_straps $strap }
  }
  set straps [lsort -integer -index 0 $grid_straps]
  puts [format "%s taps on the straps at y %.2f and %.2f um, %.2f um wide" $name \
    [expr {[lindex $straps 0 0] / double($dbu)}] [expr {[lindex $straps end 0] / double($dbu)}] \
    [expr {$widest / double($dbu)}]]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    foreach sixths {1 3 5} {
      # on the 5 nm drawing grid: TopMetal2 pin shapes off it break topmetal2_pin_Offgrid
      set x [expr {$grid * round($width * $sixths / (6.0 * $grid))}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [lindex $strap 0] [expr {$x + $half}] [lindex $strap 1]
      $pin setPlacementStatus FIRM
    }
  }
}

source $::env(PUV_ROOT)/flow/puv_top/pair_guides.tcl
