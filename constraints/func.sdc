# ==========================================================================
#  func.sdc   functional mode of uhuru_sme
# ==========================================================================

# The flow reads a copy of this file from its results folder, and names
# the original in SDC_FILE
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $constraints grade.sdc]

set clk_period   $core_period
set west_budget  3.9
set east_budget  4.9

source [file join $constraints clocks.sdc]

# --------------------------------------------------------------------------
#  Case analysis
# --------------------------------------------------------------------------

# Sign-off holds the test pins and the BIST select at their functional
# values. The flow leaves them free, so that scan and BIST paths are
# repaired against this one file.
if {[info exists ::env(SIGNOFF_MODE)]} {

    # Reset synchronizers in circuit
    set_case_analysis 0 [get_ports test_mode]

    # Scan flops capture and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]

    # Every SRAM on its functional port
    set_case_analysis 0 [get_pins {u_mbist.bist_select*/Q}]
}

source [file join $constraints ports.sdc]
