# ============================================================================
#  final_timing.tcl   routed timing per corner, as sign-off extracts
# ============================================================================

# The stock report reads one nominal SPEF for both corners. The parasitics
# are extracted again with the technology LEF's cut resistance, and each
# corner reads its own copy.
source [file join [file dirname [info script]] corner_rc.tcl]
extract_corners $::env(RESULTS_DIR)/6_final

set report [open $::env(REPORTS_DIR)/6_corner_timing.rpt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    puts $report [format "%-5s %-5s worst slack %7.3f ns" $corner $check $worst]
  }
}
close $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -digits 3 -format end \
    >> $::env(REPORTS_DIR)/6_corner_timing.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 -format end \
    >> $::env(REPORTS_DIR)/6_corner_timing.rpt
}
