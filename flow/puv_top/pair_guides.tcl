# pair adders over their bins
# Each pair sum takes one quadrant's count from far along the band and its neighbour's from the
# pins right below, so we fix the sum registers above the neighbour's pins of their bin (pair01
# over quadrant 1, pair23 over quadrant 2) and let global placement bring the adders to them.
# Left free, the adders and both count buses spread along the band, and about 1,200 nets
# crossed it at most places, more than its tracks hold. The registers are freed again after
# global placement. This runs after macro placement, which refuses fixed standard cells.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {pair quadrant} {01 u_quad1 23 u_quad2} {
  set anchor [$block findInst $quadrant]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^u_hist_sum\\.u_pair${pair}\\.g_group\\\[(\\d+)\\\]\\.group_sum\\\[(\\d+)\\\]" $name -> group bit]} continue
    set bin [expr {16 * $group + $bit / 6}]
    set xs {}
    for {set line 0} {$line < 5} {incr line} {
      set box [[$anchor findITerm "hist_count\[[expr {5 * $bin + $line}]\]"] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend registers [list $inst [expr {[tcl::mathop::+ {*}$xs] / 5}]]
  }
  if {[llength $registers] != 768} { error "pair$pair: found [llength $registers] sum registers, expected 768" }
  set registers [lsort -integer -index 1 $registers]

  # rows above the quadrant at about half density
  set width 0
  foreach entry $registers { incr width [[[lindex $entry 0] getMaster] getWidth] }
  set span [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]
  set depth [expr {int(ceil(2.0 * $width / $span))}]
  set floor [expr {[[$anchor getBBox] yMax]}]
  set floor [expr {int(ceil(double($floor) / $row_height)) * $row_height + $row_height}]
  set row_y {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $floor && [[$row getBBox] xMin] <= [[$anchor getBBox] xMin] && [[$row getBBox] xMax] >= [[$anchor getBBox] xMax]} {
      lappend row_y $y
    }
  }
  set row_y [lrange [lsort -integer -unique $row_y] 0 [expr {$depth - 1}]]
  if {[llength $row_y] < $depth} { error "pair$pair: only [llength $row_y] rows above $quadrant" }
  set free [lrepeat $depth 0]
  set index 0
  foreach entry $registers {
    lassign $entry inst x
    set row [expr {$index % $depth}]
    set cell [[$inst getMaster] getWidth]
    set x [expr {max(($x - $cell / 2) / $site * $site, [lindex $free $row])}]
    $inst setLocation $x [lindex $row_y $row]
    $inst setPlacementStatus FIRM
    lset free $row [expr {$x + $cell}]
    incr index
  }
  utl::info FLW 31 "pair$pair: 768 sum registers fixed over $quadrant's pins in $depth rows."
}
