# Timing view of a block at one corner, and its abstract LEF
#
# Run once a corner: with several corners loaded, write_timing_model gives every view the slow
# corner's clock to output. The views come from the SDC without driving cells and derates,
# because the top adds its own. VIEW_SPEF names the routed block's parasitics; without it they
# are estimated from placement. VIEW_DB must hold a built clock tree.

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(VIEW_DB)

# constraints, with each sourced file read in line
proc inline_sdc {path} {
  set text ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      append text [inline_sdc $inner]
    } elseif {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
      append text "$line\n"
    }
  }
  close $file
  return $text
}
set sdc $::env(VIEW_OUT).sdc
set file [open $sdc w]
puts -nonewline $file [inline_sdc $::env(VIEW_SDC)]
close $file
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_OUT)]] $::env(VIEW_OUT).lib

# The registers' mean clock arrival behind the clock pin, for the top's tree
set file [open $::env(VIEW_OUT).latency w]
puts $file [format "%s %.4f" $corner [mean_clock_arrival core_clk]]
close $file
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
