# puv_quadrant outline, from the macro column and the cell area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macro column
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set halo 10.0
set channel $::env(PIN_CHANNEL)
set column_height [expr {4 * $macro_height + 2 * $channel + 4 * $halo}]
set column_area [expr {4 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

# cell area after scan replacement, without the buffers that synthesis leaves
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# We size for 46% of the free core area in the final layout. The allowance covers the growth
# from the scan netlist to the routed block: buffers, the clock tree, hold and antenna cells.
# At 1.17 the first routed quadrant came out at 50.2% (528,010 um2 of cells), and free sizing
# adds a few per cent more, so we allow 1.33.
set utilization 0.46
set allowance 1.33
set placed_area [expr {($cell_area + $scan_growth) * $allowance}]
set rows [expr {int(ceil($column_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {($placed_area / $utilization + $column_area) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "Quadrant core %.2f x %.2f um: cells %.0f um2, scan %.0f um2, placed estimate %.0f um2" \
  $core_width $core_height $cell_area $scan_growth $placed_area]

# The margin holds the pins clear of the first row and column.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
