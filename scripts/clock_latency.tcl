# ============================================================================
#  clock_latency.tcl   clock insertion delay of every sink at one corner
# ============================================================================

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

# Without extracted parasitics the figures are placement estimates, which
# the output says on its first line.
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  if { ![file exists $::env(CHECK_SPEF)] } { error "no parasitics file $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set source "extracted $::env(CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}

# ----------------------------------------------------------------------------
#  Sinks
# ----------------------------------------------------------------------------

# The views time DOUT from A_CLK alone, so the BIST clock pins are added.
# Clock gates are listed too, for the delay down to each gate. Spare cells
# have their clock pins tied and are left out.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { ![string match spare_* [get_full_name [get_property $pin instance]]] } { lappend sinks $pin }
}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [string match spare_* [$inst getName]] } {
    continue
  } elseif { [$master isBlock] } {
    lappend sinks [get_pins [$inst getName]/A_BIST_CLK]
  } elseif { [$master findMTerm GCLK] ne "NULL" } {
    lappend gates [get_pins [$inst getName]/CLK]
  }
}

# Late arrival of the rising edge, with the constraints' late derate. Every
# clk sink triggers on the rising edge through non-inverting gates, so the
# arrival is the insertion delay.
set period [format %.3f [get_property [get_clocks clk] period]]
set out [open $::env(CHECK_CSV) w]
puts $out "# $::env(CHECK_CORNER) corner, $source"
puts $out "# clk period $period ns"
puts $out "pin,kind,clock,latency_ns"
foreach pin [concat $sinks $gates] {
  set instance [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  set kind [expr {[[$instance getMaster] isBlock] ? "macro" : "flop"}]
  if { [lsearch -exact $gates $pin] >= 0 } { set kind gate }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } { error "[get_full_name $pin] is clocked by [llength $clocks] clocks" }
  set arrival [get_property $pin arrival_max_rise]
  puts $out [format "%s,%s,%s,%.4f" [get_full_name $pin] $kind [get_name $clocks] $arrival]
}
close $out

puts "clock sinks: [llength $sinks], gates: [llength $gates], $::env(CHECK_CORNER) corner, $source, clk period $period ns"
report_clock_latency -digits 3
