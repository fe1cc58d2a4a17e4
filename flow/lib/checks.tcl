# Flow checks on a placed block in one mode: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply stops the run.
#
# Needs CHECK_DB, CHECK_SDC, CHECK_LIBS and CHECK_OUT, the stem of its reports.

set findings 0
proc finding {message} {
  puts "FAIL: $message"
  incr ::findings
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Each object query of the SDC reports an empty match here, whatever the tool's own warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { finding "COMMAND $args matches nothing" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints and clock faults
set report $::env(CHECK_OUT).setup
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} { finding "check_setup on $::env(CHECK_SDC):\n$text" }

# macros: placed and held, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "macro [$inst getName] is [$inst getPlacementStatus], not held in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { finding "macro [$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} { finding "placement: $message" }

# supplies: every supply pin on a net, every net joined to its grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_OUT).$net} message]} {
    finding "supply $net: $message"
  }
}

puts "Flow checks on $::env(CHECK_SDC): $findings findings"
if {$findings} { exit 1 }
