# Clock trunk for the top's hardened blocks (flow/puv_top/clock.tcl); uses branch_buffer of
# flow/lib/clock_procs.tcl

# A trunk of its own for the hardened blocks' clock pins. The tree builder took the blocks' clock
# pins as sinks with their views' insertion delay (2.0 ns at slow) and padded every other branch
# with delay buffers to meet them: about 300 chains, the top's registers at 4.4 to 7.4 ns after
# placement, and 1.75 ns between two registers of the register port once routed. Here the pins
# leave the tree (clock_pre.tcl) and hang on a run of large buffers from the port: down from the
# port to just above the pins' row, then west and east along it, each pin on the trunk net at
# its own x. iterms lists the pins, step is the buffers' spacing (um).
proc ::quadrant_trunk {port_net iterms master step name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  set top 0
  foreach iterm $iterms {
    set pbox [$iterm getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}]
    set y [expr {[$pbox yMax] / double($dbu)}]
    set top [expr {max($top, $y)}]
    lappend pins [list $x $iterm]
  }
  set ty [expr {$top + 12.0}]
  set core [$block getCoreArea]
  set py [expr {min($py, [$core yMax] / double($dbu) - 10.0)}]
  # down from the port
  set net $port_net
  set count 0
  set length [expr {$py - $ty}]
  for {set k 1} {$k * $step < $length} {incr k} {
    set net [::branch_buffer $master $net $px [expr {$py - $k * $step}] ${name}_$count]
    incr count
  }
  set junction [::branch_buffer $master $net $px $ty ${name}_$count]
  incr count
  # west and east, nearest pin first
  set west [lsort -real -decreasing -index 0 [lmap pin $pins { if {[lindex $pin 0] < $px} { set pin } else continue }]]
  set east [lsort -real -increasing -index 0 [lmap pin $pins { if {[lindex $pin 0] >= $px} { set pin } else continue }]]
  foreach side [list $west $east] {
    set net $junction
    set x $px
    foreach pin $side {
      lassign $pin target iterm
      set sign [expr {$target < $x ? -1 : 1}]
      set distance [expr {abs($target - $x)}]
      for {set k 1} {$k * $step < $distance - $step / 3.0} {incr k} {
        set net [::branch_buffer $master $net [expr {$x + $sign * $k * $step}] $ty ${name}_$count]
        incr count
      }
      if {$distance >= $step / 3.0} {
        set net [::branch_buffer $master $net $target $ty ${name}_$count]
        incr count
      }
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      set x $target
    }
  }
  utl::info FLW 29 "Trunk to [llength $iterms] block clock pins: $count $master."
  return $count
}

# Registers behind a clock net through buffers and clock gates, as pin names (name/CLK). The
# walk went through buffers only at first, so a delay chain in front of a clock gate had no
# registers and was never trimmed: routed, the 48 registers of u_veto_out's output gate sat
# 0.52 to 0.55 ns after the mean, behind a chain of 15 delay buffers above the gate.
proc ::branch_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
          set out [[$inst findITerm GCLK] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {[[$inst getMaster] isSequential]} {
          lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Delay chains that leave their registers late. The tree builder balanced the root's 69
# ungated registers against the gated branches with a chain of about 23 delay buffers; routed,
# they sat 1.04 ns after the registers' mean at slow (6.85 against 5.81 ns) and launched the
# top's worst setup path (u_xing_seq.ref_select[0], -0.290 ns at sign-off). A chain whose
# registers' mean is more than tolerance (ns) after the mean of all the clock's registers loses
# buffers from its end, one at a time, until it is not; the chain's last buffer, which drives
# the branch, stays.
proc ::trim_late_chains {clock tolerance} {
  set block [ord::get_db_block]
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set previous [[lindex $loads 0] getName] [$inst getName]
    } else {
      dict set next [$inst getName] ""
    }
  }
  set removed 0
  set chains 0
  foreach first [dict keys $next] {
    if {[dict exists $previous $first]} continue
    set chain [list $first]
    while {[dict get $next [lindex $chain end]] ne ""} { lappend chain [dict get $next [lindex $chain end]] }
    set pins [::branch_registers [[[$block findInst [lindex $chain end]] findITerm X] getNet]]
    if {[llength $pins] == 0} continue
    # a chain of another clock's tree has no arrival of this one
    set arrival [mean_arrival $pins $clock]
    if {![dict exists $arrival slow]} continue
    set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
    set late [expr {[dict get $arrival slow] - $mean}]
    set start $late
    set cut 0
    while {$late > $tolerance && [llength $chain] > 1} {
      set victim [$block findInst [lindex $chain end-1]]
      set input [[$victim findITerm A] getNet]
      set output [[$victim findITerm X] getNet]
      set load [[$block findInst [lindex $chain end]] findITerm A]
      $load disconnect
      $load connect $input
      odb::dbInst_destroy $victim
      odb::dbNet_destroy $output
      set chain [lreplace $chain end-1 end-1]
      incr removed
      incr cut
      estimate_parasitics -placement
      set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
      set late [expr {[dict get [mean_arrival $pins $clock] slow] - $mean}]
    }
    if {$cut} {
      incr chains
      utl::info FLW 60 [format "Delay chain ending at %s: %d registers %.3f -> %.3f ns after the mean, %d buffers removed." \
        [lindex $chain end] [llength $pins] $start $late $cut]
    }
  }
  utl::info FLW 61 "Late delay chains shortened: $chains, $removed buffers removed."
  return $removed
}

# Clock slew: a clock buffer whose net's loads see more than limit (ns) of slew at slow grows
# one size (sg13g2_buf_2, 4, 8, 16), up to passes times. Routed, a leaf buffer of the root
# registers' tree drove 9 sinks and 258 fF, 321.6 ps at typ against sign-off's 150 ps.
proc ::size_clock_slews {limit passes} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set raised 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set worst 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 0} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $limit} continue
      replace_cell [$inst getName] [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]] 0]
      incr raised
    }
    incr total $raised
    estimate_parasitics -placement
    if {$raised == 0} break
  }
  utl::info FLW 62 "Clock buffers raised for slew over $limit ns at slow: $total."
  return $total
}

# Long leaf nets of the tree: a clock net that drives registers, whose loads span more than
# span um (half-perimeter), gets its loads in groups of at most span / 2 um, each behind a
# buffer of master at the group's centre. Routed, a leaf of the tree builder's separate tree for
# the root's ungated registers ran 840 um from its sg13g2_buf_16 to u_xing_seq.ref_select, and
# its pins saw 259.6 ps of slew at typ (sign-off's limit 150).
proc ::split_long_clock_nets {span master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && ![string match sg13g2_*lgcp* $name]} { set leaf 1 }
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $iterm]
    }
    if {!$leaf || [llength $loads] < 2} continue
    set xs [lsort -real [lmap load $loads { lindex $load 0 }]]
    set ys [lsort -real [lmap load $loads { lindex $load 1 }]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} continue
    # groups along x, each within span / 2 um of half-perimeter
    set groups {}
    set group {}
    foreach load [lsort -real -index 0 $loads] {
      set trial [concat $group [list $load]]
      set gx [lsort -real [lmap entry $trial { lindex $entry 0 }]]
      set gy [lsort -real [lmap entry $trial { lindex $entry 1 }]]
      if {[llength $group] && [lindex $gx end] - [lindex $gx 0] + [lindex $gy end] - [lindex $gy 0] > $span / 2.0} {
        lappend groups $group
        set group [list $load]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    incr nets
    foreach group $groups {
      set name "clock_leaf_$added"
      set inst [odb::dbInst_create $block $buffer $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round($sx / [llength $group] * $dbu)}] [expr {round($sy / [llength $group] * $dbu)}]
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 65 "Long clock leaf nets over $span um split: $nets nets, $added $master."
  return $added
}
