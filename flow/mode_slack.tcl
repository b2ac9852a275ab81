# ============================================================================
#  mode_slack.tcl   worst setup and hold slack of one mode at one corner
# ============================================================================

# One corner and one mode a session: with several corners loaded a
# generated clock's latency mixes them, and a mode's case analysis cannot
# be taken back. The parasitics are a corner's SPEF of a layout, as the
# fill timing writes them with the layout tool's extraction, which counts
# the metal fill of the database.
foreach lib $::env(MODE_LIBS) { read_liberty $lib }
read_db $::env(MODE_DB)
read_spef $::env(MODE_SPEF)

set mode $::env(MODE_NAME)
set sdc [file join $::env(MODE_CONSTRAINTS) $mode.sdc]
if { ![file exists $sdc] } { error "mode_slack: no constraints for mode $mode ($sdc)" }
# The functional constraints take their case analysis from SIGNOFF_MODE
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# Period of clk as read
set clock [get_clocks -quiet clk]
if { [llength $clock] != 1 } { error "mode_slack: no clock clk in mode $mode" }
set period [format %.4f [get_property $clock period]]
puts "mode_slack: $::env(MODE_LAYOUT) $mode $::env(MODE_CORNER) clk period $period ns"

proc worst { side } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } { error "mode_slack: no $side path in mode $::env(MODE_NAME)" }
  set least {}
  set where {}
  foreach path $paths {
    set slack [$path slack]
    if { $least eq {} || $slack < $least } {
      set least $slack
      set where [get_full_name [[$path endpoint] pin]]
    }
  }
  return [list [sta::format_time $least 4] $where]
}

lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
set out [open $::env(MODE_OUT) a]
puts $out [join [list $::env(MODE_LAYOUT) $mode $::env(MODE_CORNER) $period $setup $hold $setup_end $hold_end] \t]
close $out
puts "mode_slack: $::env(MODE_LAYOUT) $mode $::env(MODE_CORNER) setup $setup ns at $setup_end, hold $hold ns at $hold_end"
