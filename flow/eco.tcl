# ============================================================================
#  eco.tcl   last timing repair on the routed block
# ============================================================================

set platform $::env(PLATFORM_DIR)
set reports  $::env(ECO_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
#  Views, corners and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract $reports/before.spef

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# ----------------------------------------------------------------------------
#  Misses
# ----------------------------------------------------------------------------

proc misses { label } {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slew  [sta::max_slew_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "%-7s setup %7.3f ns  hold %7.3f ns  slew misses %d  fanout misses %d" \
    $label [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $fanout > 0}]
}

report_checks -path_delay max -group_path_count 5 -digits 3 -format end > $reports/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -format end > $reports/hold_before.rpt
if { ![misses before] } {
  puts "ECO: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { lappend nets [$net getName] }
  }
  return $nets
}

remove_fillers
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

global_route -start_incremental
if { [sta::max_slew_violation_count] > 0 || [sta::max_fanout_violation_count] > 0 } {
  repair_design
}
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Wires of every net whose cells were added, resized, moved or removed go,
# and those nets are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      dict unset before $name
      continue
    }
    dict unset before $name
  }
  lappend touched {*}[signal_nets $inst]
}
dict for {name entry} $before { lappend touched {*}[lindex $entry 2] }
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports/route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------

write_db $::env(ECO_OUTPUT)
extract $reports/after.spef
misses after
report_checks -path_delay max -group_path_count 5 -digits 3 -format end > $reports/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -format end > $reports/hold_after.rpt
