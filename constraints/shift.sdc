# ==========================================================================
#  shift.sdc   scan shift mode of uhuru_sme
# ==========================================================================

set constraints [file dirname [file normalize [info script]]]

source [file join $constraints grade.sdc]

# Every port is held to 40% of the shift period, as the test pins are
set clk_period   40.0
set west_budget  [expr {0.4 * $clk_period}]
set east_budget  [expr {0.4 * $clk_period}]

source [file join $constraints clocks.sdc]

# --------------------------------------------------------------------------
#  Case analysis
# --------------------------------------------------------------------------

# Reset synchronizers bypassed, so that scan controls every reset from rst_n
set_case_analysis 1 [get_ports test_mode]

# Chains shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints ports.sdc]
