# ==========================================================================
#  clocks.sdc   clocks, variation and clock crossings of uhuru_sme
# ==========================================================================

# --------------------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------------------

set tck_period         100.0
set setup_uncertainty  0.3
set hold_uncertainty   0.05

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# Latencies from the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
#  On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
#  Crossings between clk and tck
# --------------------------------------------------------------------------

# Bound on crossings, asynchronous inputs and the BIST select net: one core
# period of the speed grade (grade.sdc). It stays at the functional period
# in scan shift as well.

# clk and tck are asynchronous and every signal between them passes a
# two-flop synchronizer. The path into the first stage is bounded to one
# core period rather than cut, so that it cannot grow into the settling
# time of the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The same bound for the BIST request and group mask into the clk domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks. The first stage takes
# the data whenever it arrives.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# As above, for the crossings from tck into clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# --------------------------------------------------------------------------
#  Memory BIST select
# --------------------------------------------------------------------------

# A_BIST_EN has no timing arc in the SRAM views, so the select net would go
# untimed. The controller holds every enable low for one cycle on each side
# of a select change, which is only safe if the net settles within a cycle.
set_max_delay $core_period -to [get_pins */A_BIST_EN]
