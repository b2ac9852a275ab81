# ============================================================================
#  ir_drop.tcl   static drop and tap currents at full-load activity
# ============================================================================

source [file join [file dirname [info script]] power.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(CHECK_IR_DIR)

# ----------------------------------------------------------------------------
#  Supply taps as sources
# ----------------------------------------------------------------------------

# Each rail is fed at its TopMetal2 block pins alone, one source a tap, so
# that the solver's currents through each tap's cuts give the tap current.
foreach {net volts} [list VDD $::env(CHECK_SUPPLY_V) VSS 0.0] {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" } { error "no block pin $net" }
  set sources [open $out/$net.sources w]
  set taps [open $out/$net.taps w]
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ne "TopMetal2" } { continue }
      incr count
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      puts $taps [format "%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
  close $sources
  close $taps
  if { $count == 0 } { error "no TopMetal2 tap on $net" }

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv
}
