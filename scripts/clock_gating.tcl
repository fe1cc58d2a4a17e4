# Share of flops behind clock gates, traced on the linked netlists

proc fail {message} {
  puts "FAIL $message"
  puts "Clock gating: FAIL"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set top [require GATING_TOP]
set limit [require GATING_MIN_PCT]
set gate_cell sg13g2_slgcp_1

# libraries and netlists
foreach file [concat [require GATING_LIBS] [require GATING_NETLISTS]] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach file [require GATING_LIBS] {
  if {[catch {read_liberty $file} message]} { fail "read_liberty $file: $message" }
}
foreach file [require GATING_NETLISTS] {
  if {[catch {read_verilog $file} message]} { fail "read_verilog $file: $message" }
}
if {[catch {link_design $top} message]} { fail "link_design $top: $message" }

# A module that no netlist defines is linked as a black box and would hide its flops.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])" }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances not linked: [lrange $unlinked 0 9]" }

# The driver of a leaf input pin, through the flat net.
proc driver_of {pin} {
  set drivers {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} { lappend drivers [$edge from_pin] }
  }
  $edges finish
  if {[llength $drivers] != 1} { return "" }
  return [lindex $drivers 0]
}

# A clock gate whose enable comes from a tie cell or from nothing passes the clock always.
proc stuck_gate {inst} {
  set driver [driver_of [$inst find_pin GATE]]
  if {$driver eq ""} { return 1 }
  if {[$driver is_top_level_port]} { return 0 }
  set inputs 0
  set pins [[$driver instance] pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr inputs }
  }
  $pins finish
  return [expr {$inputs == 0}]
}

# Walk from a clock pin up to the clock port. The result is {root gates} with the names of
# the working clock gates met on the way; a cell other than a buffer, an inverter or the
# project's clock gate stops the check, since we can't tell what it does to the clock.
proc trace {pin} {
  set gates {}
  set depth 0
  set path [get_full_name $pin]
  while 1 {
    set driver [driver_of $pin]
    if {$driver eq ""} { fail "clock of [get_full_name $pin] has no single driver (from $path)" }
    if {[$driver is_top_level_port]} { return [list [get_full_name $driver] $gates] }
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    set name [get_full_name $inst]
    if {[$cell name] eq $::gate_cell} {
      if {[stuck_gate $inst]} {
        lappend ::stuck $name
      } else {
        lappend gates $name
      }
      set pin [$inst find_pin CLK]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set pin ""
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set next [$pins next]
        if {[$next is_load]} { set pin $next }
      }
      $pins finish
      if {$pin eq ""} { fail "$name ([$cell name]) on the clock of $path has no input" }
    } else {
      fail "clock trace from $path meets $name ([$cell name]), which is neither buffer, inverter nor $::gate_cell"
    }
    if {[incr depth] > 200} { fail "clock trace from $path does not end" }
  }
}

# The name a flop is known by: its own, or for a generated one the net at its output.
proc register_name {inst} {
  set name [get_full_name $inst]
  if {![regexp {(^|/)_[0-9]+_$} $name]} { return $name }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      set prefix [join [lrange [split $name /] 0 end-1] /]
      set name [expr {$prefix eq "" ? "" : "$prefix/"}][get_full_name [$pin net]]
      break
    }
  }
  $pins finish
  return $name
}

proc level_of {name} {
  if {[regexp {^(u_quad[0-9]+)/} $name -> level]} { return $level }
  return top
}

proc group_of {name} {
  set level [level_of $name]
  if {$level ne "top"} { set level u_quad* }
  set local [lindex [split $name /] end]
  regsub {\[[0-9]+\].*$} $local {} local
  regsub {\$.*$} $local {} local
  set parts [split $local .]
  if {[llength $parts] > 1} { set local [join [lrange $parts 0 end-1] .] }
  return "$level/$local"
}

# synchroniser patterns, matched against the register name
set synchronisers [expr {[info exists ::env(GATING_SYNCHRONISERS)] ? $::env(GATING_SYNCHRONISERS) : ""}]
foreach pattern $synchronisers { set matched($pattern) 0 }

# flops
# Synchronisers count as flops. They sample on every edge, so they stay on the free clock.
# The SRAM's Liberty models its ports with flops, but a macro's clock pin is no flop of ours.
set stuck {}
set total 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set cell [[$inst liberty_cell] name]
  if {![string match sg13g2_* $cell]} {
    dict incr macros $cell
    continue
  }
  set name [register_name $inst]
  lassign [trace $pin] root gates
  set kind [expr {[string match sg13g2_sdf* $cell] ? "scan" : "plain"}]
  foreach pattern $synchronisers {
    if {[string match $pattern $name]} {
      set kind synchroniser
      incr matched($pattern)
      lappend sync_names "$name ($root, [expr {[llength $gates] ? "gated" : "free"}])"
    }
  }
  set behind [expr {[llength $gates] > 0}]
  incr total
  incr gated $behind
  foreach key [list "level [level_of $name]" "clock $root" "kind $kind" "cell $cell"] {
    dict incr counts $key
    if {$behind} { dict incr gated_counts $key }
  }
  if {!$behind} { dict incr free_groups [group_of $name] }
  if {[llength $gates] > 1} { dict incr nested [lindex $gates 0] }
}
if {$total == 0} { fail "no flops found in $top" }
foreach pattern $synchronisers {
  if {!$matched($pattern)} { fail "synchroniser pattern $pattern matches no flop" }
}

# latches and clock gates, listed but not counted
set latches {}
foreach inst [all_registers -level_sensitive -cells] {
  lappend latches "[get_full_name $inst] ([[$inst liberty_cell] name])"
}
set gate_count 0
foreach inst [sta::network_leaf_instances] {
  if {[[$inst liberty_cell] name] eq $gate_cell} { incr gate_count }
}

# report
puts ""
puts [format "%-28s %8s %8s %8s" group flops gated share]
foreach key [lsort [dict keys $counts]] {
  set all [dict get $counts $key]
  set behind [expr {[dict exists $gated_counts $key] ? [dict get $gated_counts $key] : 0}]
  puts [format "%-28s %8d %8d %7.1f%%" $key $all $behind [expr {100.0 * $behind / $all}]]
}
puts [format "%-28s %8d %8d %7.1f%%" total $total $gated [expr {100.0 * $gated / $total}]]
puts ""
puts "clock gates ($gate_cell): $gate_count"
set stuck [lsort -unique $stuck]
puts "gates whose enable is tied or undriven: [llength $stuck] [lrange $stuck 0 9]"
puts "flops behind two gates in series: [expr {[info exists nested] ? [tcl::mathop::+ {*}[dict values $nested]] : 0}]"
if {[info exists macros]} {
  dict for {cell count} $macros { puts "macro clock pins, not counted: $count ($cell)" }
}
puts "latches, not counted: [llength $latches]"
foreach latch $latches { puts "  $latch" }
if {[info exists sync_names]} {
  puts "synchroniser flops, counted: [llength $sync_names]"
  foreach name [lsort $sync_names] { puts "  $name" }
}
puts "flops on a free clock, by register group:"
if {[info exists free_groups]} {
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $free_groups] {
    puts [format "  %6d  %s" $count $group]
  }
}

set share [expr {100.0 * $gated / $total}]
puts ""
if {$share < $limit} {
  puts [format "Clock gating: FAIL, %.2f%% of %d flops behind clock gates, below %s%%" $share $total $limit]
  exit 1
}
puts [format "Clock gating: PASS, %.2f%% of %d flops behind clock gates, limit %s%%" $share $total $limit]
