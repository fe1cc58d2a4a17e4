# Hold margin at the top's functional outputs, in an ECO round (flow/puv_top/eco_hook.tcl)
#
# The SDC measures each port budget from the register nearest the mean clock arrival
# (at_mean_arrival, 'signoff help timing'). Timed on the quadrant's views, as the ECO and
# sign-off time the top, only the top's registers count; in the flat netlist of both levels the
# quadrants' registers, later in the tree, move the mean. On eco4 (seventh closure pass) the
# ECO read +0.121 ns of hold at fast on veto_word[45] against u_xing_seq.id_pipe[44] (clock
# 1.718 ns), sign-off +0.016 ns, and the flat netlist -0.004 ns against a quadrant register
# (clock 1.843 ns). The ECO's flow skips ports in its hold repair, so that each keeps its
# buffer: here each output in ports whose hold at fast, as the ECO reads it, is under margin
# (ns) gets a cell delay cell in front of its port buffer's input, and the port net stays.
proc ::pad_output_hold {ports margin cell} {
  set added 0
  set block [ord::get_db_block]
  foreach port [get_ports $ports] {
    set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $margin} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 81 "ECO: output [get_full_name $port] has no driving cell; no delay cell."
      continue
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getInst] ; set pin [$iterm getMTerm] ; break }
    }
    if {$input eq ""} continue
    set name [$input getName]/[$pin getName]
    if {[catch {insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] \
          -buffer_name eco_out_hold_$added -net_name eco_out_hold_net_$added} message]} {
      utl::warn FLW 81 "ECO: no delay cell in front of $name: $message"
      continue
    }
    utl::info FLW 80 "ECO: output [get_full_name $port] hold [format %.3f $slack] ns at fast, under $margin: $cell in front of $name."
    incr added
  }
  return $added
}
