# puv_quadrant floorplan: SRAM column, pins, keep-outs and scan flops

source $::env(PUV_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set halo 10.0
set channel $::env(PIN_CHANNEL)

# SRAM column
# The macros' pins are on their south edge. A0 and B0 are mirrored so that each pair faces
# its pins into the channel between them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend macros [$inst getName] }
}
set macros [lsort $macros]
if {[llength $macros] != 4} { error "expected four SRAMs in the quadrant, found [llength $macros]" }
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set x [expr {$core_x0 + $halo}]
set y [expr {$core_y0 + $halo}]
set gaps [list $channel [expr {2 * $halo}] $channel 0]
foreach name $macros orientation {MX R0 MX R0} gap $gaps {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $macro_height + $gap}]
}

# keep-outs: a halo around every macro
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo
set column_east [expr {$core_x0 + $macro_width + 2 * $halo}]

# north edge over the logic region: control next to the column, then the histogram
set control [port_names scan_* test_mode mbist_* cfg_* rd_* win_* stat_* core_rst_n core_clk]
set histogram [port_names hist_valid hist_pass hist_count*]
place_pin_row [concat $control $histogram] north Metal4 $column_east $core_x1

# south edge: links east of the column
place_pin_row [port_names link_a_* link_b_*] south Metal4 $column_east $core_x1

# scan flops
# scan_replace crashes on this kit once the power grid exists, so we swap every flop here.
scan_replace
