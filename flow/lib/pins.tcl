# Pin placement along the die edges

# Names of the ports that match the patterns, in the patterns' order and buses in bit order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    foreach name [lsort -dictionary $group] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Spread pins evenly along one die edge between two coordinates, on the layer's tracks.
proc place_pin_row {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.5}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.5}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.5}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $along] }
    }
    if {$side in {north south}} { set size {0.2 1.0} } else { set size {1.0 0.2} }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
