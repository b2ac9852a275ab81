# ==========================================================================
#  mbist.sdc   memory BIST mode of uhuru_sme
# ==========================================================================

set constraints [file dirname [file normalize [info script]]]

source [file join $constraints grade.sdc]

set clk_period   $core_period
set west_budget  3.9
set east_budget  4.9

source [file join $constraints clocks.sdc]

# --------------------------------------------------------------------------
#  Case analysis
# --------------------------------------------------------------------------

# Reset synchronizers in circuit
set_case_analysis 0 [get_ports test_mode]

# Scan flops capture and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
