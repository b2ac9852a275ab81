// ============================================================================
//  mbist.f   netlist memory BIST bench
// ============================================================================

+incdir+.
mbist_tb.sv
