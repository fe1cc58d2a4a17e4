# Useful skew for the top's last setup misses, in the ECO (flow/puv_top/eco_hook.tcl)
#
# On the sixth pass's layouts eco7 to eco9 the last misses (-0.08 to -0.16 ns) all end at
# u_xing_seq.rd_xing, whose clock (through u_slot_gate) arrives 0.75 ns before that of the
# ref_select registers that launch them; sizing, a buffer behind a driver that can't grow and
# repeaters on the two 1.8 mm nets moved them by less than 0.1 ns a round. Here a register that
# captures a setup miss takes sg13g2_buf_2 stages in front of its clock pin, one at a time, until
# its worst setup slack is at least aim (ns) or four stages stand, provided that, before the
# first stage, every hold check at its data pins has more than the miss plus margin (ns) and every
# path that it launches has more than the miss plus margin of setup slack. Each stage moves both
# by the same delay, so neither can then miss by the stage's own timing. The new nets have no
# extraction in this session; hold repair after the hook judges them as they stand.
proc ::skew_late_captures {aim margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set refused 0
  set stages 0
  # endpoints and slacks first: the path objects do not outlive an edit of the netlist
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$end pin]] [get_property $end slack]]
  }
  foreach end $ends {
    lassign $end name slack
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    # an earlier register's stages may have mended this one's miss already
    set slack [get_property [get_pins $name] slack_max]
    if {$slack >= $aim} continue
    set miss [expr {-$slack}]
    set hold 1e9
    set launch 1e9
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
      set sta_pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if {[llength $sta_pin] == 0} continue
      set direction [get_property $sta_pin direction]
      if {$direction eq "input" && [[$term getMTerm] getName] ne "CLK"} {
        set slack [get_property $sta_pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
      } elseif {$direction eq "output"} {
        set slack [get_property $sta_pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $launch} { set launch $slack }
      }
    }
    if {$hold <= $miss + $margin || $launch <= $miss + $margin} {
      utl::info FLW 74 [format "ECO: %s misses setup by %.3f ns; hold %.3f, launch %.3f ns: clock left." \
        [$inst getName] $miss $hold $launch]
      incr refused
      continue
    }
    lassign [$inst getLocation] x y
    set count 0
    while {$count < 4} {
      set index 0
      while {[$block findInst eco_skew_$index] ne "NULL"} { incr index }
      set output [::branch_buffer sg13g2_buf_2 [$clock_term getNet] [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] eco_skew_$index]
      $clock_term disconnect
      $clock_term connect $output
      incr count
      set now [get_property [get_pins $name] slack_max]
      if {$now >= $aim} break
    }
    utl::info FLW 75 [format "ECO: %s clock later by %d sg13g2_buf_2: setup %.3f to %.3f ns (hold was %.3f, launch %.3f)." \
      [$inst getName] $count [expr {-$miss}] $now $hold $launch]
    incr padded
    incr stages $count
  }
  utl::info FLW 76 "ECO: useful skew on $padded registers that capture setup misses ($stages sg13g2_buf_2), $refused left."
  return $padded
}
