# ============================================================================
#  scan_domain.tcl   clock source of each flop
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to
# its port, and counts the inversions on the way.
proc clock_source { iterm } {
  set inversions 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return [list {} 0] }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq {} } { return [list {} 0] }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    switch -glob $cell {
      sg13g2_buf_*   { set input A }
      sg13g2_inv_*   { set input A; incr inversions }
      sg13g2_slgcp_* { set input CLK }
      sg13g2_lgcp_*  { set input CLK }
      default        { return [list {} 0] }
    }
    set iterm [$inst findITerm $input]
  }
}

# Scan twins of the plain flops
set ::scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
