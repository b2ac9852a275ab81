# ==========================================================================
#  grade.sdc   core clock period of the speed grade
# ==========================================================================

# One layout serves two speed grades of clk: 103 MHz (9.708 ns) and
# 120 MHz (8.333 ns). The grade comes from the variable CORE_PERIOD_NS,
# which each mode of a sign-off configuration sets and the make flow sets
# from GRADE. Without it, or with another value, the constraints stop, so
# that no tool times the block at a grade that was not chosen.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "grade.sdc: CORE_PERIOD_NS is not set (9.708 for 103 MHz, 8.333 for 120 MHz)"
}
set core_period $::env(CORE_PERIOD_NS)
if {$core_period ni {9.708 8.333}} {
    error "grade.sdc: CORE_PERIOD_NS is $core_period, not a speed grade of clk (9.708 or 8.333)"
}
