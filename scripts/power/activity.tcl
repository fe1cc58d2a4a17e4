# Activity of the netlist's own simulation onto the database, net by net
#
# The table names every net of the netlist that was written from this database, so the timer
# propagates activity only to the few nets that the simulation dropped.

proc read_activity_table {path} {
  set table [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} { continue }
    lassign $line name density duty
    dict set table $name [list $density $duty]
  }
  close $file
  if {[dict size $table] == 0} { error "no activity in $path" }
  return $table
}

proc plain_name {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

proc set_pin_activity {pin density duty} {
  sta::set_power_pin_activity $pin [expr {$density / [sta::time_ui_sta 1.0]}] $duty
}

proc annotate_activity {path} {
  set table [read_activity_table $path]
  set done [dict create]

  # input ports, clocks aside
  set ports 0
  foreach port [all_inputs] {
    set name [plain_name $port]
    if {![dict exists $table $name] || [sta::is_clock_src [sta::get_port_pin $port]]} { continue }
    lassign [dict get $table $name] density duty
    sta::set_power_input_port_activity $port [expr {$density / [sta::time_ui_sta 1.0]}] $duty
    dict set done $name [list $density $duty]
    incr ports
  }

  # nets by name
  set nets [get_nets *]
  set named 0
  foreach net $nets {
    set name [plain_name $net]
    if {[dict exists $done $name] || ![dict exists $table $name]} { continue }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} { continue }
    lassign [dict get $table $name] density duty
    foreach pin $drivers { set_pin_activity $pin $density $duty }
    dict set done $name [list $density $duty]
    incr named
  }

  set total [llength $nets]
  set annotated [dict size $done]
  return [format "nets %d annotated %d ports %d named %d annotated_pct %.1f" \
    $total $annotated $ports $named [expr {100.0 * $annotated / $total}]]
}
