# Timing and electrical ECO on a routed block, against sign-off's parasitics: one round
#
# The Makefile repeats it on its own routed result, with sign-off's extraction of that result,
# until a round finds the database clean or the rounds run out (ECO_ROUNDS).
#
# openroad -exit flow/lib/eco.tcl, with ECO_DB (the routed database), ECO_SDC, ECO_SPEF_slow
# and ECO_SPEF_fast (sign-off's extraction of that database), ECO_LIBS_slow and ECO_LIBS_fast,
# ECO_OUT (the results folder of the ECO's flow variant) and the flow's routing settings.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_DB)
source $::env(PUV_ROOT)/flow/lib/layer_rc.tcl

# New and changed nets are estimated from global route. Sign-off takes the cut resistance of
# the technology LEF, ten times the platform's figure, so the estimate does too.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    foreach corner {slow fast} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $corner
    }
  }
}
set ::clock_tree_built 1

# The port budgets count from the register whose clock arrives nearest the mean (at_mean_arrival),
# chosen when the constraints are read, so the extraction goes in first, as in sign-off. Read
# the other way round, the quadrant's rounds took another reference register and saw the enable
# of the MBIST pins' clock gate (fed from mbist_op) at +0.006 ns, where sign-off read -0.037 ns.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_$corner) }
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]
set start_setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set start_hold [expr {1e9 * [sta::worst_slack_cmd min]}]
with_output_to_variable start_violators {
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}
set start_electrical [regexp -all {\(VIOLATED\)} $start_violators]
source $::env(PUV_ROOT)/flow/lib/clock_procs.tcl
source $::env(PUV_ROOT)/flow/lib/port_clocks.tcl
set start_late_ports [trim_port_clocks 0.4 0.15 1]
utl::info FLW 40 "ECO start: setup [format %.3f $start_setup] ns, hold [format %.3f $start_hold] ns, $start_electrical slew, capacitance and fanout pins over, $start_late_ports port registers over 0.4 ns off the mean."

# A round on a database that sign-off's extraction already shows clean changes nothing: it
# writes ECO_OUT/clean and stops, and the previous round's layout stands.
file mkdir $::env(ECO_OUT)
if {$start_setup >= 0 && $start_hold >= 0 && $start_electrical == 0 && $start_late_ports == 0} {
  set file [open $::env(ECO_OUT)/clean w]
  puts $file [format "setup %.3f hold %.3f electrical 0" $start_setup $start_hold]
  close $file
  utl::info FLW 48 "ECO: clean on the extraction, nothing to change."
  exit
}

# what each net connects, and where each cell stands, before the changes
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}
set ::masters_before {}
foreach inst [$block getInsts] { dict set ::masters_before [$inst getName] [[$inst getMaster] getName] }

# Legalising moves only the cells that this round adds or resizes: every other placed cell is
# LOCKED around the detailed placer and PLACED again after it. Without that, each round moved
# neighbours of its changes and routed 600 to 7,000 nets again, and made new misses.
proc legalise_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters_before $name]} continue
    if {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  utl::info FLW 52 "ECO: [llength $locked] unchanged cells held while legalising."
}

# repair
source $::env(PUV_ROOT)/flow/lib/routing.tcl
if {[info exists ::env(ECO_ROUTE_TCL)]} { source $::env(ECO_ROUTE_TCL) }
# Port nets stay as they are, so that every port keeps its buffer: in the first round hold
# repair put delay cells between scan_in pins and their buffers.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  [$bterm getNet] setDoNotTouch 1
}

# repair_design estimates wires from placement, which put a 380 fF net of the routed quadrant
# at 260 fF and left it on a buf_1; sign-off's extraction is read in, so each slew or
# capacitance miss that it still shows at slow gets its driver raised to the family's largest
# size (at most 8, 16 for buffers), or a buffer behind a driver that can't grow. One round: the
# extraction no longer fits a net that a buffer has split, so a second round would buffer the
# same nets again. Timing repair follows, since larger cells load the stages before them.
#
# A design-wide set_max_capacitance overrides every pin's own Liberty limit. The library's
# default is 0.3 pF, but its larger cells allow 0.6 to 4.8 pF, so on the top's fifth pass the
# sweep at 0.285 pF took 1,010 pins (eco3, sign-off's extraction; 3 over their own limits),
# nearly all of them sg13g2_buf_8 and buf_16 outputs driving 0.3 to 1.0 pF, and buffered 560
# of them. With ECO_SWEEP_PER_PIN = 1 a capacitance pin counts only when its load is over its
# own Liberty limit scaled by ECO_SWEEP_CAP over the library's default (0.3 pF): 5% inside
# each pin's limit at 0.285. Without it the sweep is the one that signed the quadrant off.
set ::sweep_per_pin [expr {[info exists ::env(ECO_SWEEP_PER_PIN)] && $::env(ECO_SWEEP_PER_PIN) eq "1"}]
set ::liberty_cap {}
set ::liberty_default_cap 0.3
if {$::sweep_per_pin} {
  foreach lib $::env(ECO_LIBS_slow) {
    set file [open $lib]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { set ::liberty_default_cap $value }
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
      if {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        dict set ::liberty_cap $cell/$pin $value
      }
    }
    close $file
  }
}
proc sweep_cap_limit {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set limit $::liberty_default_cap
  if {$iterm eq "" || $iterm eq "NULL"} { return [expr {$limit * [eco_setting ECO_SWEEP_CAP 0.27] / $::liberty_default_cap}] }
  set cell [[[$iterm getInst] getMaster] getName]
  set port [[$iterm getMTerm] getName]
  if {[dict exists $::liberty_cap $cell/$port]} { set limit [dict get $::liberty_cap $cell/$port] }
  return [expr {$limit * [eco_setting ECO_SWEEP_CAP 0.27] / $::liberty_default_cap}]
}
# From round ECO_BUFFER_REGISTERS_FROM on, a register whose output is over its limit gets a
# buffer there instead of a larger size: a larger register has its pins elsewhere, so every net
# on it (data, scan, clock and output) is routed again. On the top's round 7 the resize of
# group_sum[26] routed its 890 um scan-in net again, and that net's driver, group_sum[35], came
# out at 310.6 fF of its 300 (runs/closure.rst, "Eighth closure pass"); a buffer changes only
# the over-limit net.
set ::buffer_registers [expr {[info exists ::env(ECO_BUFFER_REGISTERS_FROM)] && $::env(ECO_BUFFER_REGISTERS_FROM) ne ""
                              && [info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) >= $::env(ECO_BUFFER_REGISTERS_FROM)}]
proc electrical_sweep {round} {
  with_output_to_variable text {
    report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits
  }
  set block [ord::get_db_block]
  set drivers {}
  set section ""
  set skipped 0
  foreach line [split $text "\n"] {
    if {[regexp {^Pin\s+Limit\s+(\S+)} $line -> column]} { set section $column }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name value]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {$::sweep_per_pin && $section eq "Cap" && $value <= [sweep_cap_limit $pin]} {
      incr skipped
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$driver ne ""} { dict set drivers [get_full_name $driver] 1 }
  }
  set resized 0
  set buffered 0
  set left 0
  foreach driver_name [dict keys $drivers] {
    set driver [sta::find_pin $driver_name]
    set iterm [sta::sta_to_db_pin $driver]
    # a port drives the net: the port nets stay as they are
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      incr left
      continue
    }
    set inst [$iterm getInst]
    set db_net [$iterm getNet]
    set net [sta::find_net [$db_net getName]]
    set clock [expr {[string match -nocase *clk* [$db_net getName]] || [string match -nocase *clock* [$db_net getName]]
                     || [$db_net getSigType] in {POWER GROUND CLOCK}}]
    foreach other [$db_net getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    # clock nets are the tree's, and stay as it built them
    if {[$inst isDoNotTouch] || [$db_net isDoNotTouch] || $clock} {
      incr left
      continue
    }
    set master [[$inst getMaster] getName]
    set target ""
    if {$::buffer_registers && [regexp {^sg13g2_(s?df|dl)} $master]} {
      # a register keeps its size and gets a buffer (ECO_BUFFER_REGISTERS_FROM)
    } elseif {![[$inst getMaster] isBlock] && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]
        && ![string match sg13g2_dlygate* $family]} {
      set cap [expr {$family eq "sg13g2_buf" ? 16 : 8}]
      set best $size
      foreach cell [get_lib_cells -quiet */${family}_*] {
        if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $best && $other <= $cap} {
          set best $other
        }
      }
      if {$best > $size} { set target ${family}_$best }
    }
    if {$target ne ""} {
      replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
      incr resized
    } elseif {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$db_net getName] \
                 -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered}]} {
      incr left
    } else {
      incr buffered
    }
  }
  if {$::sweep_per_pin} {
    utl::info FLW 73 "ECO electrical round $round: $skipped capacitance pins under their own Liberty limit scaled by the sweep's, left."
  }
  utl::info FLW 45 "ECO electrical round $round: [dict size $drivers] drivers, $resized resized, $buffered buffered, $left left."
  return [expr {$resized + $buffered}]
}

# Setup repair by sizing alone, on the extracted nets
# Each round takes every endpoint within the margin, and on each of its paths every data-path
# driver whose output slew is over 0.3 ns (0.15 ns on a path that misses) grows to the next size of its family (two sizes above
# 0.6 ns). Sizing keeps every net, so the extraction still holds for the next round.
proc is_buffer {master} { return [regexp {^sg13g2_(buf|dlygate\w*)_} [$master getName]] }
proc next_size {master steps} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} { return "" }
  if {[string match sg13g2_dlygate* $family] || [string match sg13g2_slgcp* $family]} { return "" }
  set cap [expr {$family eq "sg13g2_buf" ? 16 : 8}]
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size && $other <= $cap} {
      lappend sizes $other
    }
  }
  set sizes [lsort -integer -unique $sizes]
  if {[llength $sizes] == 0} { return "" }
  return ${family}_[lindex $sizes [expr {min($steps, [llength $sizes]) - 1}]]
}

# A hold delay cell on a path that misses setup gives way to the next shorter one, and stays
# shorter only while every hold path through it keeps the hold margin. On the quadrant's first
# ECO round the last setup misses (-0.139 ns) were input-port paths through a
# sg13g2_dlygate4sd3_1 (0.75 ns) that hold repair had put there after the tree.
set ::shorter_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                     sg13g2_dlygate4sd1_1 sg13g2_buf_2}
proc shorten_delays {names hold_margin} {
  set block [ord::get_db_block]
  set shortened 0
  foreach name $names {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $::shorter_delay $master] || [$inst isDoNotTouch]} continue
    replace_cell [$inst getName] [lindex [get_lib_cells */[dict get $::shorter_delay $master]] 0]
    set hold [find_timing_paths -path_delay min -through [get_pins $name] -group_path_count 1]
    if {[llength $hold] > 0 && [get_property [lindex $hold 0] slack] < $hold_margin} {
      replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
    } else {
      incr shortened
    }
  }
  return $shortened
}

proc size_paths {margin rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    set chosen {}
    set delays {}
    foreach end $ends {
      # On a path that misses, drivers from 0.15 ns of slew grow: the quadrant's last two misses
      # (-0.04 ns) had no stage over 0.3 ns.
      set floor [expr {[get_property $end slack] < 0 ? 0.15 : 0.3}]
      # The path's pins run from the endpoint back to the startpoint's clock pin.
      foreach pin [lrange [[$end path] pins] 1 end] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "output"} {
          if {[regexp {/(CLK|GATE|GATE_N)$} $name]} break
          continue
        }
        if {[string match sg13g2_dlygate* [get_property [get_cells -of_objects $pin] ref_name]]} {
          dict set delays $name 1
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $floor} { dict set chosen $name [expr {$slew > 0.6 ? 2 : 1}] }
      }
    }
    set shortened [shorten_delays [dict keys $delays] 0.04]
    set resized 0
    dict for {name steps} $chosen {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set target [next_size [[$inst getMaster] getName] $steps]
      if {$target eq ""} {
        if {$steps == 2} { dict set ::stuck_drivers $name 1 }
        continue
      }
      replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
      incr resized
    }
    utl::info FLW 47 "ECO sizing round $round: [llength $ends] endpoints within [format %.2f $margin] ns, $resized cells larger, $shortened delay cells shorter, setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns."
    if {$resized + $shortened == 0} break
  }
  if {[info exists ::env(ECO_STUCK_BUFFERS)] && $::env(ECO_STUCK_BUFFERS) eq "1"} { buffer_stuck_drivers }
}

# A driver over 0.6 ns of slew that sizing can't grow (its family has no larger size, such as
# sg13g2_a221oi_1) gets a sg13g2_buf_8 at its output pin, which takes over the net: on the
# top's fifth pass (eco3) the worst setup path (-0.136 ns, u_reg_if.access_word[1] to
# last_id_pick[8]) had an a221oi_1 at 2.06 ns of slew into 103 fF of wire, left as it was
# round after round. Only drivers on paths that still miss after the sizing rounds, and whose
# output isn't a register's or a clock's; the buffer's net has no extraction in this session.
# With ECO_STUCK_BUFFERS = 1 (the top); without it sizing is the one that signed the quadrant off.
set ::stuck_drivers {}
proc buffer_stuck_drivers {} {
  set buffered 0
  foreach name [dict keys $::stuck_drivers] {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_buffer $master]} continue
    if {[get_property $pin slack_max] >= 0 || [get_property $pin slew_max] <= 0.6} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list $x $y] \
          -buffer_name eco_stuck_$buffered -net_name eco_stuck_net_$buffered} message]} {
      utl::warn FLW 71 "ECO: no buffer at $name: $message"
      continue
    }
    incr buffered
  }
  utl::info FLW 72 "ECO: [dict size $::stuck_drivers] drivers that can't grow on missing paths, $buffered buffered at their outputs."
}

# The tree's nets carry a non-default rule, which global routing gives up one net at a time
# under congestion (GRT-0273), restarting its overflow loop after each: the first quadrant round
# sat 20 minutes in the incremental route after eight of them. Nets routed again here take the
# default rule; the others keep their wires as routed.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 49 "ECO: non-default rule taken off $ndr_nets nets."

remove_fillers
# The resizer legalises each buffer that it inserts, and crashed (pointOffMacro) before the
# detailed placer had seen the rows; the routed cells are legal, so this moves none.
detailed_placement
# Every net keeps sign-off's extraction. The few nets that the sweep's and hold repair's
# buffers make have no estimate (EST-0027). The global-route estimate read +0.87 ns on a path
# that the extraction puts at -0.10 ns, and with it loaded under the extraction the top's
# repair stopped on EST-0104 (inconsistent parasitics state).
# No repair_design or repair_timing for setup: the resizer judged paths by its own estimates,
# reported +0.16 ns and left a path that the extraction and sign-off put at -0.31 ns untouched. Sizing by script keeps the extraction, and on the
# quadrant one round took the same database from -0.311 to +0.111 ns in its own estimate.
# The sweep works 10% inside the limits, since rerouted nets came out up to 3% over them.
# A level may set its own limits and margins (ECO_SWEEP_SLEW, ECO_SWEEP_CAP, ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN); without them the round is the one that signed the quadrant off. On the top
# the sweep at 10% acted on 1,307 drivers in a round that started with 42 pins over sign-off's
# limits, and each round's resized and buffered drivers and rerouted nets left new misses of
# 0.03 to 0.17 ns on paths that the round had not touched.
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set_max_transition [eco_setting ECO_SWEEP_SLEW 2.25] [current_design]
set_max_capacitance [eco_setting ECO_SWEEP_CAP 0.27] [current_design]
trim_port_clocks 0.4 0.15
pad_gate_clocks [eco_setting ECO_GATE_MARGIN 0.03]
electrical_sweep 0
size_paths [eco_setting ECO_SETUP_MARGIN 0.1] 6
repair_timing -hold -hold_margin [eco_setting ECO_HOLD_MARGIN 0.04] -skip_buffer_removal

# Hold repair leaves a few endpoints (RSZ-0064); each gets a delay cell in front of it.
set added 0
set failed 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0.03] {
  set pin [$path pin]
  if {[string first "/" [get_full_name $pin]] < 0} continue
  if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added} message]} {
    utl::warn FLW 44 "ECO: no delay cell in front of [get_full_name $pin]: $message"
    incr failed
    continue
  }
  incr added
}
utl::info FLW 43 "ECO: $added hold delay cells in front of endpoints, $failed refused."

# Hold repair judges its new nets without wires (sign-off's extraction has none for them): on
# the top's second pass it put single delay cells in front of the register port's offsets,
# and routed, hold30636 drove 430 fF and the offsets' D pins saw 2.947 ns of slew. A delay cell
# or buffer of this round whose net, at 0.26 fF per um of its pins' half-perimeter and 4 fF a
# load, comes to over 0.12 pF gets a sg13g2_buf_8 behind it, which drives the loads.
set hold_drives 0
foreach inst [$block getInsts] {
  if {[dict exists $::masters_before [$inst getName]]} continue
  if {![regexp {^sg13g2_(buf_[124]|dlygate\w*_1)$} [[$inst getMaster] getName]]} continue
  if {[regexp {^(eco_drive_|eco_port_clock_)} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set ys {}
  set loads 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    incr loads
  }
  if {$loads < 2} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {0.00026 * $hpwl + 0.004 * ($loads - 1) <= 0.12} continue
  if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -buffer_name eco_hold_drive_$hold_drives -net_name eco_hold_drive_net_$hold_drives} message]} {
    utl::warn FLW 63 "ECO: no buffer behind [$inst getName]: $message"
    continue
  }
  incr hold_drives
}
utl::info FLW 64 "ECO: $hold_drives buffers behind new delay cells with long nets."

# Antenna repair may put diodes on port nets.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
}

# Every signal port gets a buffer next to it. The scan ports were stitched after the flow had
# buffered the ports, so scan_in went straight to a flop and scan_out came from the AND with
# scan_en (port_buffers failed on 7 quadrant ports).
# A port buffer's net can cross the die: on the top, test_mode's new buffer (a sg13g2_buf_2 at the
# west edge) drove the logic and the four quadrants' pins over 7 mm, 7.3 ns of slew at slow. Its
# loads are taken in groups by their distance from the buffer, 700 um a group; every group past
# the first gets a sg13g2_buf_8 at its centre, which drives the group and the next group's
# buffer, and the port buffer becomes a sg13g2_buf_8 too.
set ::port_repeaters 0
proc port_repeaters {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$buffer getName]
  set net [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] bx by
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [expr {abs($x - $bx) + abs($y - $by)}] $x $y $pin]
  }
  set loads [lsort -integer -index 0 $loads]
  if {[llength $loads] == 0 || [lindex $loads end 0] < 700 * $dbu} return
  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > 700 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  set previous ""
  for {set index [expr {[llength $groups] - 1}]} {$index >= 1} {incr index -1} {
    set group [lindex $groups $index]
    set pins [lmap load $group { lindex $load 3 }]
    if {$previous ne ""} { lappend pins [get_pins $previous/A] }
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name port_repeater_$::port_repeaters \
      -net_name port_repeater_net_$::port_repeaters
    # the new buffer drives the group's first load
    set repeater [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    $repeater setLocation $cx $cy
    $repeater setPlacementStatus PLACED
    set previous [$repeater getName]
    incr ::port_repeaters
  }
  replace_cell $name [lindex [get_lib_cells */sg13g2_buf_8] 0]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(antennanp|tie)} [$master getName]]} continue
    if {![is_buffer $master]} { set logic 1 }
  }
  if {!$logic || [$bterm getName] in {core_clk reg_clk}} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  # the resizer makes the name unique, so the buffer is found on the port's net
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} { port_repeaters [$iterm getInst] }
    }
  }
  incr port_buffers
}
utl::info FLW 46 "ECO: $port_buffers port buffers, $::port_repeaters repeaters on their long nets."
legalise_changed
check_placement -verbose

# Detours: on the routed quadrant, the flow's incremental global route after its timing repair
# sent about 30 nets round the SRAM column (a 373 um net routed 1,874 um, 0.42 pF on an
# xnor2_1, -3.1 ns at sign-off). A net whose routed length is more than twice its pins'
# half-perimeter and 200 um over it is routed again with the others.
proc detoured_nets {block file} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  report_wire_length -net $names -detailed_route -file $file
  set found {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line -> name length]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 51 "ECO: net $name of the wire-length report not found." }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$length > 2 * $hpwl && $length - $hpwl > 200} { lappend found [list $name $length $hpwl] }
  }
  close $in
  return $found
}
set detours [detoured_nets $block $::env(ECO_OUT)/wire_length.txt]
set file [open $::env(ECO_OUT)/detours.txt w]
puts $file "net routed_um half_perimeter_um"
foreach detour $detours { puts $file [join $detour " "] }
close $file
set detour_names [lmap detour $detours { lindex $detour 0 }]

# Nets whose cells changed or moved, and the detoured ones, lose their wires and are routed
# again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]
      && $name ni $detour_names} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 41 "ECO: $rerouted nets to route again, [llength $detours] of them for their detours."
# A full global route gives every net its guides. The incremental one, on a database read
# from disk, holds no routes to start from: on the quadrant's first round, 986 changed nets sat
# more than ten minutes in global_route -end_incremental, where the flow's full global route of
# the same block takes a few. The detailed router keeps the wires of unchanged nets and routes
# the changed ones in their new guides.
set grt_start [clock seconds]
global_route -congestion_iterations 30 -verbose
utl::info FLW 50 "ECO: global route took [expr {[clock seconds] - $grt_start}] s."
detailed_route -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rule again, so diodes and routing repeat.
set round 0
while {[check_antennas] && $round < 4} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr round
}
if {[check_antennas]} { utl::warn FLW 42 "ECO: antenna violations remain after $round rounds." }

# Diodes that the antenna loop adds come after the electrical sweep: on the quadrant's last
# round eight of them went onto one net, which then missed the slew limit (2.761 ns against
# 2.507) with no round left to see it. The driver of each net that gained a diode grows two
# sizes of its family (at most 8, 16 for buffers), and those nets are routed once more.
# A raised driver stays where it is: it grows only where the wider cell fits at its origin, or
# with its right edge kept, among the placed cells of its row, and only with 0.2 ns of hold
# slack through it; otherwise it keeps its size. In the top's second pass the raise let the
# legaliser move the drivers, and one of them (wire27114) came out with both its nets open at
# the diodes (sign-off's routing and LVS).
proc row_cells {block} {
  set row [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set base [lindex [$row getOrigin] 1]
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set y [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} { dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]] }
  }
  return $rows
}
proc free_origin {rows inst width} {
  set box [$inst getBBox]
  set cells [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
  set core [[ord::get_db_block] getCoreArea]
  foreach x [list [$box xMin] [expr {[$box xMax] - $width}]] {
    set free [expr {$x >= [$core xMin] && $x + $width <= [$core xMax]}]
    foreach cell $cells {
      lassign $cell x0 x1 name
      if {$name eq [$inst getName]} continue
      if {!$free} break
      if {$x0 < $x + $width && $x1 > $x} { set free 0; break }
    }
    if {$free} { return $x }
  }
  return ""
}
set diode_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $::masters_before [$inst getName]] || ![string match sg13g2_antennanp* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { set net [$iterm getNet] } }
  if {$net ne "NULL"} { dict set diode_nets [$net getName] 1 }
}
set raised 0
set held 0
set raised_nets {}
set rows [row_cells $block]
foreach name [dict keys $diode_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
  set target [next_size [[$inst getMaster] getName] 2]
  if {$target eq ""} continue
  # a faster driver takes hold slack, and nothing after this step repairs hold (the top's second
  # pass ended with hold misses of 0.133 ns at slow; whether raised drivers made them was not
  # found)
  set output [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
  if {[llength $output] == 0 || [get_property $output slack_min] < 0.2} { incr held; continue }
  set master [[ord::get_db] findMaster $target]
  set x [free_origin $rows $inst [$master getWidth]]
  if {$x eq ""} { incr held; continue }
  set y0 [[$inst getBBox] yMin]
  replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
  $inst setLocation $x $y0
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set raised_nets [[$iterm getNet] getName] 1 }
  }
  incr raised
}
utl::info FLW 56 "ECO: [dict size $diode_nets] nets gained diodes after the sweep, $raised drivers raised in place, $held kept their size (no room, or under 0.2 ns of hold slack)."
if {$raised > 0} {
  check_placement -verbose
  foreach name [dict keys $raised_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_iterations 30 -verbose
  detailed_route -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
