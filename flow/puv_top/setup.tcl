# puv_top outline: four quadrants in a row along the south edge, the band above them

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set quadrant [$db findMaster puv_quadrant]
set quadrant_width [expr {[$quadrant getWidth] / double($dbu)}]
set quadrant_height [expr {[$quadrant getHeight] / double($dbu)}]
set aspect 4.5

# Channels of at most 40 um and margins of 20 um, on the site grid
set channel [expr {floor(40.0 / $site_width) * $site_width}]
set margin [expr {ceil(20.0 / $site_width) * $site_width}]

set width [expr {4 * $quadrant_width + 3 * $channel + 2 * $margin}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $row_height) * $row_height}]
set band [expr {$height - $margin - $quadrant_height}]
puts [format "Top die %.2f x %.2f um, quadrant %.2f x %.2f um, band %.2f um" \
  $width $height $quadrant_width $quadrant_height $band]

# The core keeps one row and ten sites clear of the die edge for the pins.
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list [expr {10 * $site_width}] $row_height \
  [expr {$width - 10 * $site_width}] [expr {$height - $row_height}]]
