# Repeaters on the top's long signal nets, in the ECO (flow/puv_top/eco_hook.tcl)
#
# On the top of flow 253782a, sign-off's extraction after the ECO still showed slews of 3.049 ns
# at the offsets' D pins (limit 2.507): one sg13g2_buf_16 at the register port's west end
# (x = 156 um) drives a write-data bit to the offsets of eight groups, out to x = 4,045 um.
# And 21 group-sum registers drove up to 376 fF (limit 300, the SDC's, so that a larger driver
# does not help): one sits 870 um from the adder that reads it. The ECO's sweep only grows a
# driver or puts a buffer beside it, and neither shortens the wire. Here each such net gets a
# chain of repeaters along x, each step um from the last, on each side of its driver; every
# load hangs on the last repeater before it. Nets are taken from the slew and capacitance
# misses at slow, when a load lies over span um from the driver along x.
#
# With setup = 1, nets on paths that miss setup count too, slew or not: on the sixth pass's
# round from eco3 (eco6), the ten last misses (-0.339 ns, u_xing_seq.ref_select[0] to rd_xing)
# ran through one sg13g2_buf_16 whose net reaches a load 1,802 um away along x, 1.16 ns of
# wire delay and no slew or capacitance miss (a buf_16 may drive 4.8 pF).
proc ::repeat_long_nets {step span master {setup 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $master]
  with_output_to_variable text {
    report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    dict set nets [$net getName] $net
  }
  if {$setup} {
    # the worst missing path to each endpoint: with every missing path (-endpoint_path_count
    # 20), the round after eco8 put repeaters on two more buf_16 nets of 1.8 mm and the path
    # through them came out 0.08 ns slower (runs/closure.rst, "Sixth closure pass")
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      # the path's pins run from the endpoint back to the launching register's clock pin
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[regexp {/(CLK|GATE|GATE_N)$} [get_full_name $pin]]} break
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        dict set nets [$net getName] $net
      }
    }
  }
  set chains 0
  set added 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    # pin boxes, not cell origins: a quadrant's origin is its lower left corner
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # loads by side and by step along x; antenna diodes go with the nearest load's step
    set sides {west {} east {}}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set side [expr {$lx < $dx ? "west" : "east"}]
      dict lappend sides $side [list [expr {abs($lx - $dx)}] $ly $iterm]
    }
    set long 0
    dict for {side loads} $sides {
      foreach load $loads { if {[lindex $load 0] > $span} { set long 1 } }
    }
    if {!$long} continue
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
        # the repeater sits at the mean y of the loads it will drive, or the driver's
        set ys [lmap load $loads { if {[lindex $load 0] >= $k * $step && [lindex $load 0] < ($k + 1) * $step} { lindex $load 1 } else continue }]
        set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : $dy}]
        set index 0
        while {[$block findInst eco_repeat_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $buffer eco_repeat_$index]
        set output [odb::dbNet_create $block eco_repeat_net_$index]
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
  utl::info FLW 68 "ECO: repeaters every $step um on $chains long nets with slew or capacitance misses[expr {$setup ? { or on paths that miss setup} : {}}]: $added $master."
  return $added
}
