// ============================================================================
//  xprop.f   netlist four-state reset bench
// ============================================================================

+incdir+.
xprop_tb.sv
