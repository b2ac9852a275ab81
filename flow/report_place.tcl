# ============================================================================
#  report_place.tcl   placed timing, checks and views
# ============================================================================

set placed $::env(PLACED_DIR)
set top    $::env(TOP)

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(PLACED_DB)

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

# Every name in the constraints must match something
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { [regexp -nocase {not found|does nothing|matches nothing|is empty} $messages] } {
  error "a constraint matches nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Slow corner with 5% on-chip variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { [string trim $messages] ne "" } { error "unconstrained endpoints or unclocked registers" }

# ----------------------------------------------------------------------------
#  Supply and macros
# ----------------------------------------------------------------------------

set ::grid_placed 1
source [file join [file dirname [info script]] check_grid.tcl]

set placement [check_placement -verbose]

# ----------------------------------------------------------------------------
#  Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $placed/timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -path_group clk -format summary -digits 3 > $placed/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $placed/electrical.rpt

# The timer works in seconds
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set area 0.0
set cells 0
set buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [string match sg13g2_buf_* [$master getName]] } { incr buffers }
}
puts "Placed timing (slow corner, 5% OCV)"
puts [format "  worst slack  %8.3f ns" $wns]
puts [format "  TNS          %8.3f ns" $tns]
puts [format "  cells        %8d" $cells]
puts [format "  buffers      %8d" $buffers]
puts [format "  cell area    %8.0f um2" $area]

# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------

write_def $placed/$top.def
write_verilog $placed/$top.v

# The equivalence check compares functional behaviour only, so its copy of
# the netlist has no scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}
write_verilog $placed/$top.functional.v
