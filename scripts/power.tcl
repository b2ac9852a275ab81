# ============================================================================
#  power.tcl   power of one activity window at the typical corner
# ============================================================================

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  if { ![file exists $::env(CHECK_SPEF)] } { error "no parasitics file $::env(CHECK_SPEF)" }
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------

# The command that reads the dump comes from the tool include, because the
# dump holds the nets of the flat netlist and not the cells' pins. A pin
# left without activity from the dump would fall back to a default that
# says nothing about the test, so fewer than 95% is an error.
{*}$::env(CHECK_READ_ACTIVITY) $::env(CHECK_SCOPE) $::env(CHECK_VCD)

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if { [lindex [get_property $pin activity] 2] eq "vcd" } { incr annotated }
}
set share [expr {double($annotated) / $pins}]
if { $share < 0.95 } {
  error [format "activity on %d of %d pins (%.1f%%), below 95%%" $annotated $pins [expr {100 * $share}]]
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

report_power -digits 6 -format json > $::env(CHECK_JSON)
set out [open $::env(CHECK_JSON).info w]
puts $out "parasitics $parasitics"
puts $out "annotated $annotated"
puts $out "pins $pins"
puts $out "clk_period [format %.3f [get_property [get_clocks clk] period]]"
close $out
report_power
