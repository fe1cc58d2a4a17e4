# Port registers clocked late, for the ECO (flow/lib/eco.tcl)
#
# Port registers by their clock net, as ::port_registers (clock_procs.tcl) finds them, but
# through any number of buffers and hold delay cells between the port and the register, up to
# depth cells: on the routed quadrant link_b_valid_q took its input through a sg13g2_buf_2 and a
# sg13g2_dlygate4sd3_1 that the ECO's hold repair had put there, and the one-buffer search of
# the tree stage did not find it (port skew 0.521 ns at sign-off).
proc ::port_registers_deep {skip {depth 6}} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$bterm getName]]} { set skipped 1 }
    }
    if {$skipped} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create [[$bterm getNet] getName] 1]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] && ![$master isBlock]} {
            set pin [[$iterm getMTerm] getName]
            if {($input && $pin eq "D") || (!$input && [$iterm isOutputSignal])} {
              set clock [$inst findITerm CLK]
              if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set found [[$clock getNet] getName] [$inst getName] 1 }
            }
            continue
          }
          if {![regexp {^sg13g2_(buf|dlygate\w*)_} [$master getName]]} continue
          # forward from an input port through the cell's input, back to an output port through its output
          if {$input && ![$iterm isInputSignal]} continue
          if {!$input && ![$iterm isOutputSignal]} continue
          set other [$inst findITerm [expr {$input ? "X" : "A"}]]
          if {$other eq "NULL" || [$other getNet] eq "NULL"} continue
          set name [[$other getNet] getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          lappend next [$other getNet]
        }
      }
      set nets $next
    }
  }
  return $found
}

# A port register clocked more than limit (ns) before the mean gets sg13g2_buf_2 stages in front
# of its clock pin, one at a time, until it is at most aim (ns) before the mean, eight at most.
# On the top's second pass u_mbist_ctrl.mbist_bg[1] sat 0.569 ns early at sign-off.
proc pad_port_clock {name clock mean aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set before [dict get [mean_arrival [list $name/CLK] $clock] slow]
  set count 0
  while {$count < 8} {
    set index 0
    while {[$block findInst eco_port_clock_$index] ne "NULL"} { incr index }
    set output [::branch_buffer sg13g2_buf_2 [$iterm getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] eco_port_clock_$index]
    $iterm disconnect
    $iterm connect $output
    incr count
    set now [dict get [mean_arrival [list $name/CLK] $clock] slow]
    if {$now - $mean >= -$aim} break
  }
  utl::info FLW 57 [format "ECO: port register %s clock moved from %.3f to %.3f ns (mean %.3f) behind %d buffers." $name $before $now $mean $count]
  return $count
}

# A port register (::port_registers_deep) clocked more than limit (ns) after the registers'
# mean at slow, the point that the port budgets count from, takes its clock from an earlier
# net of its own branch, walking back through clock buffers only (never across a clock gate),
# to the first net at most aim (ns) after the mean. Buffers left without loads go. On the quadrant, link_b_valid_q sat
# 0.542 ns late behind a chain of nine delay buffers (limit 0.5).
proc trim_port_clocks {limit aim {dry 0}} {
  set block [ord::get_db_block]
  set skip [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : {}}]
  set trimmed 0
  set removed 0
  set padded 0
  foreach clock {core_clk reg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
    dict for {net_name registers} [::port_registers_deep $skip] {
      foreach name [dict keys $registers] {
        set arrival [mean_arrival [list $name/CLK] $clock]
        if {![dict exists $arrival slow]} continue
        set offset [expr {[dict get $arrival slow] - $mean}]
        if {$offset < -$limit} {
          if {$dry} { incr trimmed; continue }
          incr padded [pad_port_clock $name $clock $mean $aim]
          incr trimmed
          continue
        }
        if {$offset <= $limit} continue
        if {$dry} { incr trimmed; continue }
        set iterm [[$block findInst $name] findITerm CLK]
        set net [$iterm getNet]
        set target ""
        while {1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
          set net [[[$driver getInst] findITerm A] getNet]
          set upstream [$net getFirstOutput]
          if {$upstream eq "NULL"} break
          set at [mean_arrival [list [[$upstream getInst] getName]/[[$upstream getMTerm] getName]] $clock]
          if {![dict exists $at slow]} break
          if {[dict get $at slow] - $mean <= $aim} { set target $net; break }
        }
        if {$target eq ""} {
          utl::warn FLW 53 [format "ECO: port register %s clocked %.3f ns after the mean, no earlier net on its branch." $name [expr {[dict get $arrival slow] - $mean}]]
          continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        # The earlier net's driver can sit far from the register: on the quadrant's first try the
        # register hung straight on a net of the tree, 1.6 mm from its driver, and its clock pin
        # saw 225.6 ps of slew at typ (at most 150); a sg13g2_buf_8 beside that driver still gave
        # 176.5 ps at the end of the wire. The sg13g2_buf_8 goes beside the register, so that the
        # tree's own buffer drives the long wire and the clock pin sees a short one.
        set source [[$block findInst $name] getLocation]
        set index 0
        while {[$block findInst eco_port_trim_$index] ne "NULL"} { incr index }
        set dbu [$block getDbUnitsPerMicron]
        set drive [::branch_buffer sg13g2_buf_8 $target [expr {[lindex $source 0] / double($dbu)}] \
          [expr {[lindex $source 1] / double($dbu)}] eco_port_trim_$index]
        $iterm connect $drive
        incr trimmed
        # buffers that drove only this register go, up the branch
        while {[llength [lmap t [$old getITerms] { if {[$t isInputSignal]} { set t } else continue }]] == 0} {
          set driver [$old getFirstOutput]
          if {$driver eq "NULL"} break
          set inst [$driver getInst]
          if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
          set next [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $old
          incr removed
          set old $next
        }
        set after [mean_arrival [list $name/CLK] $clock]
        utl::info FLW 54 [format "ECO: port register %s clock moved from %.3f to %.3f ns (mean %.3f)." $name [dict get $arrival slow] [dict get $after slow] $mean]
      }
    }
  }
  if {!$dry} { utl::info FLW 55 "ECO: $trimmed port registers moved on their clock branch, $removed clock buffers removed, $padded added." }
  return $trimmed
}


# Clock gates sit ahead of the registers' mean on the tree, while an enable that comes straight
# from an input port has the port budget, which counts from the mean. A gate whose enable misses
# setup by margin (ns) on a path from an input port gets sg13g2_buf_2 stages in front of its
# clock pin, one a pass, three at most. The round's hold repair then sees the registers behind
# the gate. On the quadrant of the mended RTL the MBIST pins' gate, clocked 0.50 ns before the
# mean, missed by 0.037 ns at sign-off, and no cell on the path had a larger size that helped.
proc pad_gate_clocks {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      if {![regexp {/GATE$} [get_full_name [$end pin]]]} continue
      if {![[lindex [[$end path] pins] end] is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [[$end pin] instance]]
      set iterm [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      set index 0
      while {[$block findInst eco_gate_clock_$index] ne "NULL"} { incr index }
      set output [::branch_buffer sg13g2_buf_2 [$iterm getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] eco_gate_clock_$index]
      $iterm disconnect
      $iterm connect $output
      utl::info FLW 93 [format "ECO: clock gate %s, enable %.3f ns from a port, one more buffer in front of its clock." [$inst getName] [get_property $end slack]]
      incr padded
      set found 1
    }
    if {!$found} break
  }
  utl::info FLW 94 "ECO: $padded buffers in front of clock gates with enables from ports."
  return $padded
}
