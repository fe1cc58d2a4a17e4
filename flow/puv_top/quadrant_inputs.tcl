# Repeaters on the top's nets into the quadrants' input pins, in an ECO round
# (flow/puv_top/eco_hook.tcl runs it in the rounds that ECO_INPUT_ROUNDS lists)
#
# The quadrant's timing view gives each input pin scalar setup and hold constraints, written at
# one input slew, so the top's timing on the views (the ECO's and sign-off's) does not follow the
# slew at those pins. On eco4 (seventh closure pass) one sg13g2_buf_8 drove core_rst_n over
# 1.11 pF to the four quadrants, 2.275 ns of slew at u_quad3/core_rst_n: sign-off read +0.351 ns
# of recovery there and the flat netlist -0.079 ns, since the quadrant's hold and input buffers
# behind the pin took 0.69 ns longer at that slew than the view allows for.
#
# Each signal net into a quadrant input pin whose slew there, at slow on the round's
# extraction, is over limit (ns) gets a chain of master repeaters along x, one every step um
# from its driver on each side, and every load hangs on the last repeater before it, as
# repeat_long_nets (flow/puv_top/long_nets.tcl) does for nets with slew misses.
proc ::repeat_quadrant_inputs {limit step master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $master]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        dict set nets [$net getName] $net
        utl::info FLW 78 "ECO: [get_full_name $pin] has [format %.3f $slew] ns of slew (over $limit)."
      }
    }
  }
  set chains 0
  set added 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sides {west {} east {}}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set side [expr {$lx < $dx ? "west" : "east"}]
      dict lappend sides $side [list [expr {abs($lx - $dx)}] $ly $iterm]
    }
    set box [$driver getBBox]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr chains
    dict for {side loads} $sides {
      if {[llength $loads] == 0} continue
      set far [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 0 }]]
      set count [expr {int(floor($far / $step))}]
      if {$far - $count * $step < $step / 3.0} { incr count -1 }
      if {$count < 1} continue
      set sign [expr {$side eq "west" ? -1 : 1}]
      set previous $net
      set stage_nets [list $net]
      for {set k 1} {$k <= $count} {incr k} {
        set ys [lmap load $loads { if {[lindex $load 0] >= $k * $step && [lindex $load 0] < ($k + 1) * $step} { lindex $load 1 } else continue }]
        set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : $dy}]
        set index 0
        while {[$block findInst eco_qin_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $buffer eco_qin_$index]
        set output [odb::dbNet_create $block eco_qin_net_$index]
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $output
        $inst setLocation [expr {round(($dx + $sign * $k * $step) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend stage_nets $output
        set previous $output
        incr added
      }
      foreach load $loads {
        set k [expr {min($count, int(floor([lindex $load 0] / $step)))}]
        if {$k == 0} continue
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect [lindex $stage_nets $k]
      }
    }
  }
  utl::info FLW 79 "ECO: repeaters every $step um on $chains nets into quadrant inputs with over $limit ns of slew: $added $master."
  return $added
}
