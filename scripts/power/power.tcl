# Standard-cell power of one hardened level under the bench's activity
#
# Needs POWER_DB, POWER_LIBS, POWER_SDC, POWER_TABLES (label and activity file pairs, one pair
# for each placement of the level) and POWER_OUT. POWER_SPEF names extracted parasitics;
# without it they are estimated from placement.

source [file join [file dirname [info script]] activity.tcl]

define_corners typ
foreach lib $::env(POWER_LIBS) { read_liberty -corner typ $lib }
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics extracted
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
read_sdc $::env(POWER_SDC)

set out [open $::env(POWER_OUT) w]
puts $out "design [current_design] parasitics $parasitics db $::env(POWER_DB)"
foreach {label table} $::env(POWER_TABLES) {
  set coverage [annotate_activity $table]

  # design_power gives internal, switching, leakage and total for the design, then for
  # sequential, combinational, clock, macro and pad cells
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells [expr {$total - $macro - $pad}]
  puts $out [format "%s std_cell_mw %.4f macro_mw %.4f total_mw %.4f %s table %s" \
    $label [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] $coverage $table]
  report_power -digits 4
}
close $out
