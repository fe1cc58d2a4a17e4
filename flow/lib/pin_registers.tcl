# Registers beside their pins, after global placement
#
# A partition registers every data port at its pin and leaves the rest of the cycle to the
# other side, but global placement pulls these registers towards their fan-out. We move each
# one to the core's edge next to its pin, and legalisation settles it there. Ports named in
# PORT_REGISTER_SKIP are not registered at the pin.

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set skip [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : {}}]

# the nets of a port, through the buffers that buffer_ports put at it
proc port_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set other [expr {[$iterm isInputSignal] ? [$inst findITerm X] : [$inst findITerm A]}]
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net} { lappend nets [$other getNet] }
    }
  }
  return $nets
}

set moved 0
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set skipped 0
  foreach pattern $skip {
    if {[string match $pattern [$bterm getName]]} { set skipped 1 }
  }
  if {$skipped} continue

  # registers on the port's nets: loads at an input, the driver at an output
  set registers {}
  foreach net [port_nets [$bterm getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} continue
      set pin [[$iterm getMTerm] getName]
      if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend registers $inst
      }
    }
  }

  # the core's edge next to the pin
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$core yMax] ? "north" : $y <= [$core yMin] ? "south" : $x <= [$core xMin] ? "west" : "east"}]
  foreach inst $registers {
    dict lappend edges $side [list $inst $x $y]
  }
}

# Packed against the edge, the 640 histogram registers filled the top rows and global routing
# overflowed there. Registers on an edge are spread over as many rows as keep them at about
# half density, each in turn one row further in.
dict for {side entries} $edges {
  set along [expr {$side in {north south} ? 1 : 2}]
  set width 0
  set positions {}
  foreach entry $entries {
    incr width [[[lindex $entry 0] getMaster] getWidth]
    lappend positions [lindex $entry $along]
  }
  set span [expr {max(20 * $row_height, [tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions])}]
  set depth [expr {max(1, int(ceil(2.0 * $width / $span)))}]
  set index 0
  foreach entry [lsort -integer -index $along $entries] {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
    set inward [expr {($index % $depth) * $row_height}]
    switch $side {
      north { set y [expr {$y - $inward}] }
      south { set y [expr {$y + $inward}] }
      west { set x [expr {$x + $inward}] }
      east { set x [expr {$x - $inward}] }
    }
    set px [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set py [expr {max([$core yMin], min([$core yMax] - $row_height, $y - $row_height / 2))}]
    $inst setLocation $px $py
    incr moved
    incr index
  }
  puts "Port registers on the $side edge: [llength $entries] over $depth rows"
}
puts "Port registers: moved $moved to their pins"

# SRAM read registers beside the macro pins
# The read data leaves the macro late in the cycle, so the registers that take it straight
# from a pin go to the macro's pin edge in the channel. PIN_REGISTER_MACROS names the macros'
# masters. Gates in front of a register would need the channel's room too, so those stay put.
set masters [expr {[info exists ::env(PIN_REGISTER_MACROS)] ? $::env(PIN_REGISTER_MACROS) : {}}]
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} continue
  set box [$inst getBBox]
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue

    # one row each, stacked from the halo's edge into this macro's half of the channel
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set step 0
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {![[$cell getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
      set y [expr {$facing_up ? [$box yMax] + $halo + $step * $row_height : [$box yMin] - $halo - ($step + 1) * $row_height}]
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
      set step [expr {($step + 1) % 5}]
      incr moved
    }
  }
}
puts "SRAM read registers: moved $moved to the macro pins"

# Tie cells into the pin channels
# Every net that crosses a channel's mouth takes a horizontal track there, and the mouth holds
# fewer tracks than the SRAM pins have nets. Tie cells that drive only macro pins go next to
# those pins.
# Synthesis gives each tied macro pin its own tie cell. We share one tie cell among up to eight
# neighbouring pins of a macro, the fanout limit, and put it at those pins.
set tied {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $output} { lappend loads $load }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $masters} continue
  set load [lindex $loads 0]
  dict lappend tied [list [[$load getInst] getName] [[$inst getMaster] getName]] [list [[$load getBBox] xMin] $inst $load]
}
set kept 0
set removed 0
dict for {key entries} $tied {
  lassign $key macro_name
  set macro [$block findInst $macro_name]
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  set y [expr {$facing_up ? [[$macro getBBox] yMax] + $halo : [[$macro getBBox] yMin] - $halo - $row_height}]
  set entries [lsort -integer -index 0 $entries]
  for {set start 0} {$start < [llength $entries]} {incr start 8} {
    set group [lrange $entries $start [expr {$start + 7}]]
    lassign [lindex $group 0] x keeper
    set net [[lindex $group 0 2] getNet]
    foreach entry [lrange $group 1 end] {
      lassign $entry - inst load
      set old [$load getNet]
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
    }
    $keeper setLocation $x $y
    incr kept
  }
}
puts "Tie cells: $kept at the macro pins, $removed merged into them"
