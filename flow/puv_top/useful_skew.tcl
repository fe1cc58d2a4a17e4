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

# Later clocks behind a clock gate whose registers capture setup misses. On the top of the RTL
# of commit ce424b4 the last misses (-0.39 ns on eco3) end at u_xing_seq.rd_xing, behind
# u_xing_seq.u_slot_gate, clocked 1.0 ns before the ref_select registers that launch them;
# skew_late_captures leaves rd_xing alone, since one register's hold (0.29 ns) is less than
# the miss plus its margin. Moving the whole gated branch keeps the holds between its own
# registers: in a scratch session on eco3 with sign-off's extraction each sg13g2_buf_2 in front
# of the gate's clock took 0.09 ns off the setup miss at slow and 0.04 ns off rd_xing's hold
# (runs/closure.rst, "Eleventh closure pass"). Here a gate whose registers capture a setup miss
# gets sg13g2_buf_2 stages in front of its clock pin, one at a time, up to eight, while the
# misses behind it stay under aim (ns); a stage that brings any functional data-pin hold of the
# branch's registers, the hold of the gate's enable, or the setup of any path that they launch
# under margin (ns) is taken out again, and the gate gets no more. Scan data pins are left to
# the hold repair that follows the hook, and a gate with a port register behind it is left.
proc ::gate_of_register {inst} {
  # the clock gate above a register's clock pin, through buffers only, or ""
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} { return "" }
  set net [$term getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} { return [$driver getInst] }
    if {![regexp {^sg13g2_buf_} [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc ::gated_registers {gate} {
  # the registers below a clock gate's output, through buffers
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
proc ::branch_margins {gate registers} {
  # worst setup at the registers' data pins, worst hold there, worst setup of the paths they
  # launch, and the hold of the gate's enable
  set setup 1e9
  set hold 1e9
  set launch 1e9
  foreach inst $registers {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if {[llength $pin] == 0} continue
      set name [[$term getMTerm] getName]
      # scan data: the shift paths' hold is the hold repair's after the hook, with delay cells
      # that cost no functional setup
      if {$name in {CLK SCD SCE}} continue
      if {[get_property $pin direction] eq "input"} {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF" && $value < $setup} { set setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value ne "INF" && $value < $hold} { set hold $value }
      } elseif {[get_property $pin direction] eq "output"} {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF" && $value < $launch} { set launch $value }
      }
    }
  }
  set enable [get_property [get_pins -quiet [$gate getName]/GATE] slack_min]
  if {$enable eq "" || $enable eq "INF"} { set enable 1e9 }
  return [list $setup $hold $launch $enable]
}
proc ::skew_late_gates {aim margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    set gate [::gate_of_register $inst]
    if {$gate ne "" && [lsearch -exact $gates $gate] < 0} { lappend gates $gate }
  }
  set stages 0
  foreach gate $gates {
    set registers [::gated_registers $gate]
    # a port register's clock is held to the mean by the port budgets and sign-off's port skew
    set at_port 0
    foreach inst $registers {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] > 0} { set at_port 1 }
      }
    }
    if {$at_port} {
      utl::info FLW 97 "ECO: clock gate [$gate getName] left: a register behind it is at a port."
      continue
    }
    set clock_term [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    lassign [::branch_margins $gate $registers] setup hold launch enable
    set start $setup
    set count 0
    while {$count < 8 && $setup < $aim} {
      set input [$clock_term getNet]
      set index 0
      while {[$block findInst eco_gate_skew_$index] ne "NULL"} { incr index }
      set output [::branch_buffer sg13g2_buf_2 $input [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] eco_gate_skew_$index]
      $clock_term disconnect
      $clock_term connect $output
      lassign [::branch_margins $gate $registers] setup hold launch enable
      if {$hold < $margin || $launch < $margin || $enable < $margin} {
        # take the stage out again
        set buffer [$block findInst eco_gate_skew_$index]
        $clock_term disconnect
        $clock_term connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        lassign [::branch_margins $gate $registers] setup hold launch enable
        break
      }
      incr count
    }
    utl::info FLW 95 [format "ECO: clock gate %s (%d registers) later by %d sg13g2_buf_2: setup %.3f to %.3f ns, hold %.3f, launch %.3f, enable hold %.3f." \
      [$gate getName] [llength $registers] $count $start $setup $hold $launch $enable]
    incr stages $count
  }
  utl::info FLW 96 "ECO: [llength $gates] clock gates above setup misses, $stages sg13g2_buf_2 in front of their clocks."
  return $stages
}
