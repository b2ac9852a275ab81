# ============================================================================
#  clock_latency.tcl   insertion delay at every clock sink, one corner
# ============================================================================

set corner $::env(LATENCY_CORNER)
foreach lib $::env(LATENCY_LIBS) { read_liberty $lib }
read_db $::env(LATENCY_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, anything earlier is estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } { set routed 1; break }
}
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(LATENCY_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The constraints as written, since the flow's copy names the slow library
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)

# ----------------------------------------------------------------------------
#  Sinks by kind
# ----------------------------------------------------------------------------

set kinds {flops srams}
set sinks(srams) [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
set sinks(flops) {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend sinks(flops) $pin
  }
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

set limit 3.0
if { [info exists ::env(LATENCY_LIMIT)] } { set limit $::env(LATENCY_LIMIT) }
set lines {}
lappend lines "Clock insertion delay of clk, corner $corner, $parasitics, late and early arrival with derates"
lappend lines [format "  %-6s %6s %9s %9s %9s  %s" sinks count min mean max latest]
set worst 0.0
foreach kind $kinds {
  set count 0
  set total 0.0
  set low  1e9
  set high -1e9
  set latest {}
  foreach pin $sinks($kind) {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late eq {} || $late eq "INF" || $early eq {} } {
      error "no clock arrival at [get_full_name $pin]"
    }
    incr count
    set total [expr {$total + $late}]
    if { $early < $low } { set low $early }
    if { $late > $high } { set high $late; set latest [get_full_name $pin] }
  }
  if { $count == 0 } { error "no $kind on clk" }
  lappend lines [format "  %-6s %6d %9.3f %9.3f %9.3f  %s" $kind $count $low [expr {$total / $count}] $high $latest]
  if { $high > $worst } { set worst $high }
}
set verdict [expr {$worst <= $limit ? "within" : "OVER"}]
lappend lines [format "  worst %.3f ns, %s the %.1f ns limit" $worst $verdict $limit]

set report [join $lines \n]
puts $report
set out [open $::env(LATENCY_REPORT) w]
puts $out $report
close $out
if { $worst > $limit } { error "clock insertion delay over the limit at the $corner corner" }
