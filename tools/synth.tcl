# ============================================================================
#  synth.tcl   gatesyn synthesis of the block
# ============================================================================

# Inputs from the make include
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef $::env(SYNTH_TECH_LEF) {*}$::env(SYNTH_CELL_LEFS)

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# ----------------------------------------------------------------------------
#  Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and their true polarity, and equal or constant
# ones stay, so that the RTL check of sign-off can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n trst_n}

read_rtl -top $top -ignore_assertions {*}$sources
link_design $top

# The constraints source the port-budget procedure of sign-off.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
#  Synthesis and results
# ----------------------------------------------------------------------------

file delete -force $stages
synthesize -effort high -stages $stages

write_netlist $netlist
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 10 > $reports/paths.txt
report_estimate > $reports/estimate.txt
