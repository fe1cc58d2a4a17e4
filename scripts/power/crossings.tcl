# Feed points of each quadrant: where the top's TopMetal2 straps cross the quadrant's TopMetal1
# supply pins, in the quadrant's own coordinates
#
# Needs CROSSINGS_DB (a top database with its power grid) and CROSSINGS_OUT.

read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal2]
set pin_layer [$tech findLayer TopMetal1]

set out [open $::env(CROSSINGS_OUT) w]
puts $out "# instance net x y size (um), from [file normalize $::env(CROSSINGS_DB)]"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "puv_quadrant"} { continue }
  if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not placed R0" }
  lassign [$inst getOrigin] origin_x origin_y
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set x0 [expr {max($sx0, $px0)}]
        set y0 [expr {max($sy0, $py0)}]
        set x1 [expr {min($sx1, $px1)}]
        set y1 [expr {min($sy1, $py1)}]
        if {$x1 <= $x0 || $y1 <= $y0} { continue }
        puts $out [format "%s %s %.3f %.3f %.3f" [$inst getName] $net \
          [expr {(($x0 + $x1) / 2.0 - $origin_x) / $dbu}] [expr {(($y0 + $y1) / 2.0 - $origin_y) / $dbu}] \
          [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]]
        incr count
      }
    }
  }
}
close $out
if {$count == 0} { error "no TopMetal2 strap crosses a quadrant supply pin" }
puts "crossings $count"
