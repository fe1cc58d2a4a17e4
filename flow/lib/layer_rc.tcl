# Wire RC at each corner as sign-off extracts it: the platform's figures, with the capacitance
# 1.12 times nominal at the slow corner and 0.88 times at the fast one. Repair against nominal
# RC left the routed quadrant 0.6 ns short of sign-off's setup at the slow corner.
set ::rc_scale {slow 1.12 fast 0.88}

proc ::rc_scaled {command arguments} {
  foreach name [sta::scenes] {
    set factor [expr {[dict exists $::rc_scale $name] ? [dict get $::rc_scale $name] : 1.0}]
    set scaled {}
    set scale_next 0
    foreach word $arguments {
      if {$scale_next} { set word [expr {$word * $factor}] }
      set scale_next [expr {$word in {-capacitance -h_capacitance -v_capacitance}}]
      lappend scaled $word
    }
    $command {*}$scaled -corner $name
  }
}

rename set_layer_rc ::platform_set_layer_rc
rename set_wire_rc ::platform_set_wire_rc
proc set_layer_rc {args} { ::rc_scaled ::platform_set_layer_rc $args }
proc set_wire_rc {args} { ::rc_scaled ::platform_set_wire_rc $args }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc ""
rename set_wire_rc ""
rename ::platform_set_layer_rc set_layer_rc
rename ::platform_set_wire_rc set_wire_rc
