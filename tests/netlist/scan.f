// ============================================================================
//  scan.f   netlist scan shift bench
// ============================================================================

+incdir+.
scan_tb.sv
