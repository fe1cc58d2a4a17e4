# Antenna diodes at the quadrants' pins after the top's ECO rounds: one more round on the
# routed database
#
# The quadrant's abstract has no antenna values, so before global routing the flow puts a
# diode beside each quadrant input pin and beside each gate that a quadrant output drives
# (flow/puv_top/route.tcl). The ECO rounds then put buffers on many of those nets
# (insert_buffer -net in the electrical sweep, repeaters on quadrant inputs), and a buffer takes
# every load of the net, the diode too, so the quadrant's pin was left on a net with a new gate
# and no diode: 525 quadrant outputs and 36 quadrant inputs on eco8. Inside the quadrant some of
# those nets reach their driver only through a higher metal (stat_hdr_id[2] runs 769 um on
# Metal4 from its pin and reaches its driver through a 1 um Metal5 jog), so the Metal4 below the
# jog and the top's wire load the new gate alone while Metal4 is etched. The strict antenna
# deck of the kit's rules without driver credit (make antenna-strict-top) found three such
# gates on eco8 at cumulative ratios of 218.6 to 221.6 against 200. This round puts the
# diodes back, as route.tcl places them, and routes only the nets that gained one.
#
# openroad -exit flow/puv_top/eco_antenna.tcl, with ECO_DB (the last round's routed database),
# ECO_SDC_IN (its constraints, which this round does not change), ECO_OUT (the new variant's
# results folder), FILL_CELLS and the flow's routing settings.

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl

# nets on a quadrant pin that have no diode
set targets {}
foreach quadrant [$block getInsts] {
  if {[[$quadrant getMaster] getName] ne "puv_quadrant"} continue
  set outline [$quadrant getBBox]
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set has_diode 0
    set gates {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} { set has_diode 1 }
      if {$inst ne $quadrant && [$other isInputSignal]} { lappend gates $inst }
    }
    if {$has_diode} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set mid [expr {([$outline yMin] + [$outline yMax]) / 2}]
      set y [expr {[$box yMin] > $mid ? [$outline yMax] : [$outline yMin] - [$diode getHeight]}]
      lappend targets [list $net [$box xMin] $y input]
    } else {
      foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend targets [list $net $x $y output]
      }
    }
  }
}

set ::masters_before {}
foreach inst [$block getInsts] { dict set ::masters_before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
set count 0
set inputs 0
set nets {}
foreach target $targets {
  lassign $target net x y kind
  set inst [odb::dbInst_create $block $diode "quadrant_diode_eco_$count"]
  [$inst findITerm A] connect $net
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set nets [$net getName] 1
  if {$kind eq "input"} { incr inputs }
  incr count
}
utl::info FLW 90 "ECO antenna: $count diodes on quadrant nets without one ($inputs beside quadrant inputs, [expr {$count - $inputs}] beside gates that quadrant outputs drive), on [dict size $nets] nets."

# Only the new diodes move: every other placed cell is held.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters_before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  if {[string match quadrant_diode_eco_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set far 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$inst getLocation] dx dy
      set box [$other getBBox]
      set d [expr {(abs([$box xMin] - $dx) + abs([$box yMin] - $dy)) / double([$block getDbUnitsPerMicron])}]
      if {$d > $far} { set far $d }
    }
    if {$far > 100} { incr moved }
  }
}
utl::info FLW 91 "ECO antenna: $moved diodes stand over 100 um from a pin of their net."

# The nets that gained a diode lose their wires and are routed again; every other net keeps
# its wires.
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_iterations 30 -verbose
detailed_route -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 4} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr round
}
if {[check_antennas]} { utl::warn FLW 92 "ECO antenna: violations remain after $round rounds." }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_SDC_IN) $::env(ECO_OUT)/6_1_fill.sdc
