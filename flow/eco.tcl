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
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] padding.tcl]

# The constraints come first, because a load set after the parasitics is
# timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
extract_corners $reports/before

# ----------------------------------------------------------------------------
#  Misses
# ----------------------------------------------------------------------------

# Margins of the flow settings, which allow for this extraction against
# sign-off's
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target  $::env(ECO_HOLD_MARGIN)

proc misses { label } {
  set setup  [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold   [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew   [sta::max_slew_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set cap    [sta::max_capacitance_violation_count]
  puts [format "%-7s setup %7.3f ns  hold %7.3f ns  slew misses %d  fanout misses %d  capacitance misses %d" \
    $label $setup $hold $slew $fanout $cap]
  return [expr {$setup < $::setup_target || $hold < $::hold_target || $slew > 0 || $fanout > 0 || $cap > 0}]
}

proc endpoint_report { label } {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -digits 3 -format end \
      > $::reports/setup_${label}_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 -format end \
      > $::reports/hold_${label}_$corner.rpt
  }
}

endpoint_report before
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
if { [sta::max_slew_violation_count] > 0 || [sta::max_fanout_violation_count] > 0
     || [sta::max_capacitance_violation_count] > 0 } {
  repair_design
}
repair_timing -setup -hold -setup_margin $setup_target -hold_margin $hold_target -verbose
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

# Rerouted nets can break the antenna rules again
if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports/route_drc.rpt
  if { [check_antennas] > 0 } { error "ECO: antenna violations remain after repair" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------

write_db $::env(ECO_OUTPUT)
extract_corners $reports/after
endpoint_report after
if { [misses after] } { puts "ECO: margins still missed after repair" }
