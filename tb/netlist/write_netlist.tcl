# Netlist of a level's database, after an optional patch on the loaded copy

read_db $::env(NETLIST_DB)

if {[info exists ::env(NETLIST_PATCH)] && $::env(NETLIST_PATCH) ne ""} {
  source $::env(NETLIST_PATCH)
}

# physical-only cells, as the flow leaves them out of its final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
