# ============================================================================
#  handoff_netlist.tcl   netlist of the routed block from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

# Sign-off times a netlist written from the DEF, which holds the router's
# antenna diodes. Only cells without a signal pin (fillers) are left out.
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set physical {}
dict for {master count} $used {
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if { !$signals } { lappend physical [$master getName] }
  puts [format "master %-36s %7d" [$master getName] $count]
}
puts "left out: $physical"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# The equivalence check compares functional behaviour only, so its copy of
# the netlist has no scan outputs.
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $::env(HANDOFF_FUNCTIONAL)
