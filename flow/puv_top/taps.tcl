# Supply taps: six a rail on TopMetal2, at one sixth, one half and five sixths of the width on
# the outermost full-width strap of each rail along both long edges. They are the die's
# supply pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {10 * $dbu}]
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
  set straps [lsort -integer -index 0 $straps]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    foreach fraction {0.16667 0.5 0.83333} {
      set x [expr {round($width * $fraction)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [lindex $strap 0] [expr {$x + $half}] [lindex $strap 1]
      $pin setPlacementStatus FIRM
    }
  }
}

source $::env(PUV_ROOT)/flow/puv_top/pair_guides.tcl
