# Static IR drop of one hardened level at a multiple of full-load power
#
# Needs IR_DB, IR_LIBS, IR_SDC, IR_TABLE (full-load activity), IR_SCALE, IR_SUPPLY, IR_SOURCES
# and IR_OUT. IR_SOURCES is "pins" to feed the grid at the block's own supply pins (the top's
# taps), or a file of feed points (instance, net, x, y, size in um, in the level's own
# coordinates) with IR_SOURCE_INST naming the placement to take. IR_MACRO_MW gives the
# full-load power of hardened blocks (instance and mW pairs), IR_SPEF extracted parasitics and
# IR_PATCH a script run on the feed points before the analysis.

source [file join [file dirname [info script]] activity.tcl]

define_corners typ
foreach lib $::env(IR_LIBS) { read_liberty -corner typ $lib }
read_db $::env(IR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics extracted
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
read_sdc $::env(IR_SDC)
set coverage [annotate_activity $::env(IR_TABLE)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set scene [sta::cmd_scene]
set work [file rootname $::env(IR_OUT)]

# feed points, as net -> {x y size} in um
set sources [dict create VDD {} VSS {}]
if {$::env(IR_SOURCES) eq "pins"} {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "no $net pin on [$block getName]" }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        dict lappend sources $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size]
      }
    }
  }
} else {
  set file [open $::env(IR_SOURCES)]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} { continue }
    lassign $line inst net x y size
    if {$inst eq $::env(IR_SOURCE_INST)} { dict lappend sources $net [list $x $y $size] }
  }
  close $file
}
if {[info exists ::env(IR_PATCH)] && $::env(IR_PATCH) ne ""} { source $::env(IR_PATCH) }

# worst drop over the cells' supply pins, and over the pins of the named blocks, from the
# solver's voltage file
proc worst_drop {net path supply blocks} {
  set worst 0.0
  set where ""
  set block_worst 0.0
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] [lindex $fields 3] [lindex $fields 4]"
    }
    if {[lindex $fields 0] in $blocks && $drop > $block_worst} { set block_worst $drop }
  }
  close $file
  if {$where eq ""} { error "no supply pins in $path" }
  return [list $worst $where $block_worst]
}

proc solve {net tag} {
  global work
  analyze_power_grid -net $net -corner typ -vsrc $work.$net.vsrc -voltage_file $work.$net.$tag.csv
  return [worst_drop $net $work.$net.$tag.csv $::supply [dict keys $::macro_mw]]
}

# Each instance's power is the timer's at full load. The solver adds a power set by hand to
# the timer's, so the cells get (scale - 1) times their own, and a hardened block gets its
# whole scaled power less what its timing view reports.
set cell_power [dict create]
foreach inst [get_cells *] {
  dict set cell_power $inst [lindex [sta::instance_power $inst $scene] 3]
}
set macro_mw [dict create]
if {[info exists ::env(IR_MACRO_MW)]} { set macro_mw $::env(IR_MACRO_MW) }

set out [open $::env(IR_OUT) w]
puts $out "design [current_design] parasitics $parasitics db $::env(IR_DB) scale $scale supply_v $supply"
puts $out "activity $coverage"
foreach net {VDD VSS} {
  set points [dict get $sources $net]
  if {[llength $points] == 0} { error "no feed points for $net" }
  set file [open $work.$net.vsrc w]
  foreach point $points {
    lassign $point x y size
    puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]

  foreach inst [dict keys $cell_power] {
    psm::set_inst_power [sta::sta_to_db_inst $inst] $scene 0.0
  }
  lassign [solve $net full] full_drop
  foreach {inst power} $cell_power {
    psm::set_inst_power [sta::sta_to_db_inst $inst] $scene [expr {($scale - 1.0) * $power}]
  }
  lassign [solve $net cells] cells_drop

  # The solver is linear, so without hardened blocks the drop must grow by the scale exactly.
  set ratio [expr {$full_drop > 0 ? $cells_drop / $full_drop : 0.0}]
  if {abs($ratio - $scale) > 0.01 * $scale} {
    error [format "%s: drop grew %.4f times for a power scale of %s" $net $ratio $scale]
  }

  set total_mw [expr {1e3 * $scale * [tcl::mathop::+ 0.0 {*}[dict values $cell_power]]}]
  foreach {name mw} $macro_mw {
    set inst [get_cells $name]
    set own [dict get $cell_power $inst]
    psm::set_inst_power [sta::sta_to_db_inst $inst] $scene [expr {$scale * $mw * 1e-3 - $own}]
    set total_mw [expr {$total_mw + $scale * $mw - 1e3 * $scale * $own}]
  }
  lassign [solve $net scaled] drop where block_drop
  puts $out [format "%s drop_mv %.3f drop_pct %.4f full_load_mv %.3f feed_points %d power_mw %.2f block_pins_mv %.3f worst_at %s" \
    $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] [expr {1e3 * $full_drop}] \
    [llength $points] $total_mw [expr {1e3 * $block_drop}] [list $where]]
}
close $out
