# ============================================================================
#  endpoint_slack.tcl   flow slack at sign-off's endpoints
# ============================================================================

define_corners slow fast
foreach lib $::env(SLACK_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(SLACK_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(SLACK_DB)
# The func mode's case analysis, as sign-off's reports were timed
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as the stock final report reads them, or per corner
set work [file rootname $::env(SLACK_OUT)]
if { $::env(SLACK_METHOD) eq "stock" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work.spef
  read_spef $work.spef
} else {
  source [file join [file dirname [info script]] corner_rc.tcl]
  extract_corners $work
}

# Worst slack to each endpoint
set endpoints [open $::env(SLACK_ENDPOINTS)]
set out [open $::env(SLACK_OUT) w]
foreach line [split [string trim [read $endpoints]] \n] {
  lassign [split $line \t] check corner name
  if { $check eq "setup" } { set side max } else { set side min }
  set pin [get_pins -quiet $name]
  if { $pin eq {} } { set pin [get_ports -quiet $name] }
  set slack none
  if { $pin ne {} } {
    set found [find_timing_paths -to $pin -path_delay $side -corner $corner]
    # A pin inside the logic is timed by the worst path through it
    if { [llength $found] == 0 } {
      set found [find_timing_paths -through $pin -path_delay $side -corner $corner]
    }
    if { [llength $found] > 0 } { set slack [sta::format_time [[lindex $found 0] slack] 4] }
  }
  puts $out "$check\t$corner\t$name\t$slack"
}
close $out
close $endpoints
