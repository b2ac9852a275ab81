// ============================================================================
//  power.f   top-level testbench on the netlist, with its activity dump
// ============================================================================

../../tb/uhuru_tb_pkg.sv
../../tb/axis_rules.sv
../../tb/uhuru_sme_tb.sv
power_dump.sv
