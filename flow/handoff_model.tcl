# ============================================================================
#  handoff_model.tcl   Liberty timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the model takes the
# slow corner's clock-to-output at every corner.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
report_annotation_open_spares_apart

# The constraints come from a copy without driving cells. A driving cell
# on clk would be counted into every arc of the model.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
#  Model
# ----------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

set model $::env(HANDOFF_LIB).raw
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $model

# ----------------------------------------------------------------------------
#  Inputs under a path delay bound
# ----------------------------------------------------------------------------

# rst_n and trst_n are bounded by set_max_delay -ignore_clock_latency. The
# model writes that bound as a setup check that counts the capture clock's
# latency, which made it 1.1 ns looser than the block's bound on rst_n.
# Each setup table of such a pin is therefore set to the bound's figure at
# ideal slews, measured here, and keeps its change with the pin's own slew
# but none with the clock's.
set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set bounded {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clocks } continue
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -${edge}_from $port -path_delay max -sort_by_slack] 0]
    if { $end eq "" || ![$end is_path_delay] } continue
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    set figure [expr {[$end target_clk_time] * 1e9 - $arrival - [get_property $end slack]}]
    dict set bounded $name $edge $figure
  }
}

set source [open $model r]
set target [open $::env(HANDOFF_LIB) w]
set pin ""
set setup 0
set table ""
set values ""
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set setup 0
  } elseif { [regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type] } {
    set setup [string match setup_* $type]
  } elseif { $setup && [dict exists $bounded $pin] && [regexp {^\s*(rise|fall)_constraint\(} $line -> table] } {
    if { ![dict exists $bounded $pin $table] } {
      error "$pin has a $table setup table but no bounded $table path"
    }
  } elseif { $table ne "" && [regexp {^\s*values\(} $line] } {
    set values $line
    while { ![regexp {\);\s*$} $values] && [gets $source more] >= 0 } { append values \n $more }
    set rows [regexp -all -inline {"[^"]*"} $values]
    set first [split [string trim [lindex $rows 0] \"] ,]
    set figure [dict get $bounded $pin $table]
    set shift [expr {$figure - [lindex $first 0]}]
    set row "\"[join [lmap value $first { format %.5f [expr {$value + $shift}] }] ,]\""
    puts $target " values([join [lrepeat [llength $rows] $row] ",\\\n "]);"
    puts [format "bounded input %s %s: setup %.3f ns" $pin $table $figure]
    set table ""
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $model
