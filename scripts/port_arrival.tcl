# ============================================================================
#  port_arrival.tcl   reference register of each clock's port budgets
# ============================================================================

foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)
source [file join [file dirname [info script]] .. flow annotation.tcl]
report_annotation_open_spares_apart

set ::clock_tree_built 1
source $::env(ARRIVAL_SDC)

if { [info commands at_mean_arrival] eq "" } {
  error "$::env(ARRIVAL_SDC) defines no at_mean_arrival"
}

# ----------------------------------------------------------------------------
#  Reference pins
# ----------------------------------------------------------------------------

set out [open $::env(ARRIVAL_CSV) w]
puts $out "# [file tail $::env(ARRIVAL_SPEF)]"
puts $out "clock,pin"
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  set words [at_mean_arrival $clock]
  if { [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" } {
    error "at_mean_arrival $clock gave '$words', no reference pin"
  }
  set pin [get_full_name [lindex $words 3]]
  puts $out "$clock,$pin"
  with_output_to_variable text { report_arrival -digits 6 [lindex $words 3] }
  puts "reference $clock: $pin [lindex [split [string trim $text] \n] 0]"
}
close $out
