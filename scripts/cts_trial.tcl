# ============================================================================
#  cts_trial.tcl   tree builder alone on a placed database
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TRIAL_THREADS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(SRAM_LIB_DIR)/*_slow_1p08V_125C.lib] { read_liberty -corner slow $lib }
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $::env(SRAM_LIB_DIR)/*_fast_1p32V_m55C.lib] { read_liberty -corner fast $lib }

read_db  $::env(PLACE_DB)
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl

# Clock gates and spares as the flow places them. The flow sources its
# hooks inside a proc, and stack.tcl's ::macro clashes with a global macro.
proc pre_cts_hook {} { source $::env(FLOW_SCRIPTS)/pre_cts.tcl }
pre_cts_hook
repair_clock_inverters

# The platform's dont-use cells, which the flow's tree step sets
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Tree with the flow's options
set cts_args {-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60}
if { $::env(TRIAL_DISTANCE) ne "" } { lappend cts_args -distance_between_buffers $::env(TRIAL_DISTANCE) }
lappend cts_args {*}$::env(TRIAL_EXTRA)
puts "trial: clock_tree_synthesis $cts_args"
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

# Clock of every gate
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } { continue }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  puts [format "trial gate %-60s CLK %6.3f ns" [$inst getName] [get_property $pin arrival_max_rise]]
}
write_def $::env(TRIAL_DEF)
