# Port registers clocked late, for the ECO (flow/lib/eco.tcl)
#
# A port register clocked more than limit (ns) after the registers' mean at slow, the
# point that the port budgets count from, takes its clock from an earlier net of its own branch,
# walking back through clock buffers only (never across a clock gate), to the first net at most
# aim (ns) after the mean. Buffers left without loads go. On the quadrant, link_b_valid_q sat
# 0.542 ns late behind a chain of nine delay buffers (limit 0.5).
proc trim_port_clocks {limit aim {dry 0}} {
  set block [ord::get_db_block]
  set skip [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : {}}]
  set trimmed 0
  set removed 0
  foreach clock {core_clk reg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
    dict for {net_name registers} [::port_registers $skip] {
      foreach name [dict keys $registers] {
        set arrival [mean_arrival [list $name/CLK] $clock]
        if {![dict exists $arrival slow] || [dict get $arrival slow] - $mean <= $limit} continue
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
        $iterm connect $target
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
  if {!$dry} { utl::info FLW 55 "ECO: $trimmed port registers on earlier clock nets, $removed clock buffers removed." }
  return $trimmed
}

