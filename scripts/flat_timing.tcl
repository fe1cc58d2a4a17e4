# Flat timing of puv_top with every quadrant in place, one mode and one corner per session

set problems {}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

# Run a tool command, echo what it printed, and count every warning or error as a problem.
proc checked {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set clean 1
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      problem "$label: $line"
      set clean 0
    }
  }
  if {$failed} {
    problem "$label: $message"
    set clean 0
  }
  return $clean
}

proc finish {} {
  set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  puts "Flat timing $::mode $::corner: $verdict ([llength $::problems] problems)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc readable {file} {
  if {$file eq "" || ![file readable $file]} {
    problem "cannot read '$file'"
    return 0
  }
  return 1
}

# libraries and netlists
set loaded 1
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_QUADRANT_NETLIST)] {
  if {![readable $file]} { set loaded 0 }
}
if {!$loaded} finish
foreach file $::env(FLAT_LIBS) { checked "read_liberty $file" [list read_liberty $file] }
checked "read_verilog" [list read_verilog $::env(FLAT_QUADRANT_NETLIST)]
checked "read_verilog" [list read_verilog $::env(FLAT_TOP_NETLIST)]
if {![checked "link_design" {link_design -no_black_boxes puv_top}]} finish

set unlinked 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    if {[incr unlinked] <= 10} { problem "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell" }
  }
}
if {$unlinked} { problem "$unlinked instances are not linked" }

set quadrants {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "puv_quadrant"} { lappend quadrants [get_full_name $inst] }
}
if {![llength $quadrants]} { problem "no puv_quadrant instance in puv_top" }
puts "quadrant instances: $quadrants"

# parasitics
# OpenSTA joins a quadrant's port nets to the top's net at the instance pin, but a later read
# of the top's SPEF replaces those joined networks. So the top's file goes first, then the
# quadrant's once for each instance. FLAT_QUADRANT_SPEFS may name a file for one instance.
set spefs [dict create "" $::env(FLAT_TOP_SPEF)]
foreach inst $quadrants { dict set spefs $inst $::env(FLAT_QUADRANT_SPEF) }
if {[info exists ::env(FLAT_QUADRANT_SPEFS)]} {
  dict for {inst file} $::env(FLAT_QUADRANT_SPEFS) {
    if {$inst ni $quadrants} { problem "FLAT_QUADRANT_SPEFS names $inst, which is no quadrant instance" }
    dict set spefs $inst $file
  }
}
dict for {inst file} $spefs {
  if {![readable $file]} continue
  if {$inst eq ""} {
    checked "read_spef $file" [list read_spef $file]
  } else {
    checked "read_spef -path $inst $file" [list read_spef -path $inst $file]
  }
}

# A driver is loaded when the timing graph has a wire from it to a cell input or an output port.
proc loaded {pin} {
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set found 1 }
    }
    $edges finish
  }
  return $found
}

# Every net with a load must have parasitics. OpenSTA lists the unannotated drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] "\n"]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> listed]} {
  problem "unexpected parasitic annotation report: [lindex $annotation 0]"
  set listed 0
}
set missing {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin eq ""} {
    problem "unparsed line in the parasitic annotation report: $line"
    continue
  }
  if {[loaded $pin]} { lappend missing $name }
}
if {[llength $missing]} {
  set by_level {}
  foreach name $missing {
    dict incr by_level [expr {[regexp {^(u_quad[0-9]+)/} $name -> level] ? $level : "top"}]
  }
  problem "[llength $missing] loaded nets have no parasitics ($by_level), as [lrange $missing 0 4]"
}
puts "unannotated drivers: $listed, of which loaded: [llength $missing]"

# constraints
# The SDC measures its port budgets from the propagated clock arrival once the tree is built,
# so the flag is set first. It sets the port loads ahead of that measurement, which is the
# first timing update, so the parasitics read above need no second read.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
set sdc $::env(FLAT_SDC)
if {[readable $sdc]} { checked "read_sdc $sdc" [list read_sdc $sdc] }
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal"
}
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
if {![llength $clocks]} { problem "the SDC creates no clock" }

# Clock balance between the levels: the port budgets count from the mean core_clk arrival over
# every register of the flat netlist, and the integration notes give the top's own mean, so
# each quadrant's registers must meet the top's registers' mean within FLAT_BALANCE_TOLERANCE
# (ns; the top's tree step balances to 0.06 ns). The means are those of the SDC's own measure
# (::clock_arrival::measure), taken by level. FLAT_OFFSETS names a file for each quadrant's
# offset (ns, its mean minus the top's), which the top's trunk stage reads.
set tolerance [expr {[info exists ::env(FLAT_BALANCE_TOLERANCE)] ? $::env(FLAT_BALANCE_TOLERANCE) : 0.06}]
if {$propagated && "core_clk" in $clocks} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set level top
    regexp {^([^/]+)/} [get_full_name $pin] -> level
    if {$level ni $quadrants} { set level top }
    dict lappend sums $level [lindex [dict values $corners] 0]
  }
  set level_means {}
  dict for {level values} $sums {
    dict set level_means $level [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set offsets {}
  if {![dict exists $level_means top]} {
    problem "no top register on core_clk"
  } else {
    set top [dict get $level_means top]
    puts [format "clock balance: top registers %d, mean core_clk arrival %.3f ns" [llength [dict get $sums top]] $top]
    foreach inst $quadrants {
      if {![dict exists $level_means $inst]} {
        problem "no register of $inst on core_clk"
        continue
      }
      set offset [expr {[dict get $level_means $inst] - $top}]
      lappend offsets $inst [format %.4f $offset]
      puts [format "clock balance: %s registers %d, mean %.3f ns, %+.3f ns from the top's" \
        $inst [llength [dict get $sums $inst]] [dict get $level_means $inst] $offset]
      if {abs($offset) > $tolerance} {
        problem [format "%s registers' mean core_clk arrival %+.3f ns from the top's, over %.3f ns" $inst $offset $tolerance]
      }
    }
  }
  if {[info exists ::env(FLAT_OFFSETS)]} {
    set file [open $::env(FLAT_OFFSETS) w]
    foreach {inst offset} $offsets { puts $file "$inst $offset" }
    close $file
  }
} elseif {[info exists ::env(FLAT_OFFSETS)]} {
  problem "FLAT_OFFSETS needs propagated clocks and core_clk"
}

# slack: worst and total negative by clock, at every check that the clock captures
proc slack_of {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc tns_of {side args} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc row {name setup setup_tns hold hold_tns} {
  set cells {}
  foreach value [list $setup $setup_tns $hold $hold_tns] {
    if {$value eq ""} { lappend cells - } else { lappend cells [format %.3f $value] }
  }
  lappend ::rows [format "%-6s %-5s %-18s %9s %10s %9s %10s" $::mode $::corner $name {*}$cells]
  foreach value [list $setup $hold] side {setup hold} {
    if {$value eq ""} { problem "$name has no $side paths" } elseif {$value < 0} { problem "$name $side slack $value ns" }
  }
}

set rows {}
foreach clock $clocks {
  set capture [get_clocks $clock]
  row "clock $clock" [slack_of max -to $capture] [tns_of max -to $capture] \
    [slack_of min -to $capture] [tns_of min -to $capture]
}

# paths that cross a quadrant's boundary, in either direction
set all_pins {}
foreach inst $quadrants {
  set pins [get_pins $inst/*]
  lappend all_pins {*}$pins
  row "boundary $inst" [slack_of max -through $pins] [tns_of max -through $pins] \
    [slack_of min -through $pins] [tns_of min -through $pins]
}
if {[llength $all_pins]} {
  row "boundary all" [slack_of max -through $all_pins] [tns_of max -through $all_pins] \
    [slack_of min -through $all_pins] [tns_of min -through $all_pins]
}

# the whole design, every path group
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
row "design" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# worst paths across the boundary, for the record
if {[info exists ::env(FLAT_PATHS)] && [llength $all_pins]} {
  set file $::env(FLAT_PATHS)
  report_checks -path_delay max -through $all_pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $file
  report_checks -path_delay min -through $all_pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $file
  report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $file
}

puts ""
puts [format "%-6s %-5s %-18s %9s %10s %9s %10s" mode corner paths setup_ns setup_tns hold_ns hold_tns]
foreach line $rows { puts $line }
finish
