# ============================================================================
#  post_cts.tcl   trunk rule, SRAM clock advance and repair
# ============================================================================

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
#  Clock network walk
# ----------------------------------------------------------------------------

# Output pin of a cell that carries the clock through
proc clock_output { inst } {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_*    { return [$inst findITerm X] }
    sg13g2_inv_*    { return [$inst findITerm Y] }
    sg13g2_slgcp_*  { return [$inst findITerm GCLK] }
    sg13g2_lgcp_*   { return [$inst findITerm GCLK] }
    default         { return {} }
  }
}

proc is_gate { inst } {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# A trunk net leads to a clock gate. Leaf nets, which reach only registers
# and macros, keep the default rule.
proc mark_trunks { net } {
  set trunk 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_gate $inst] } { set trunk 1 }
    set output [clock_output $inst]
    if { $output eq {} || [$output getNet] eq "NULL" } { continue }
    if { [mark_trunks [$output getNet]] } { set trunk 1 }
  }
  if { $trunk } { lappend ::trunk_nets $net }
  return $trunk
}

# ----------------------------------------------------------------------------
#  Trunk rule
# ----------------------------------------------------------------------------

# Trunks from the root to the unit gates and on to the group gates run on
# double width and double spacing, to cut their resistance and coupling.
set ::trunk_nets {}
mark_trunks $root_net
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunks: [llength $::trunk_nets] nets on the double-width rule"

# ----------------------------------------------------------------------------
#  Timing after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Model SRAM clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_advance.tcl]

# ----------------------------------------------------------------------------
#  Later clocks behind chosen gates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_offsets.tcl]

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
