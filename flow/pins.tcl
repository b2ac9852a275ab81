# ============================================================================
#  pins.tcl   block pins by edge
# ============================================================================

source [file join [file dirname [info script]] stack.tcl]

set die [$block getDieArea]
set um  [expr {1.0 / $dbu}]

proc port_order { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } { lappend names $name }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
#  Streams
# ----------------------------------------------------------------------------

# Both streams enter at the height of channel 2 and reach the spine along
# it, because a pin beside a macro would leave only Metal5 to cross it.
lassign $::stack(channel2) bottom top
set margin [expr {20 * $dbu}]
foreach {pattern x} [list s_axis_* [$die xMin] m_axis_* [$die xMax]] {
  set names [port_order $pattern]
  set pitch [expr {($top - $bottom - 2 * $margin) / ([llength $names] - 1)}]
  set y [expr {$bottom + $margin}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -force_to_die_boundary \
      -location [list [expr {$x * $um}] [expr {$y * $um}]]
    set assigned($name) 1
    set y [expr {$y + $pitch}]
  }
}

# ----------------------------------------------------------------------------
#  Clock and test pins
# ----------------------------------------------------------------------------

# The clock enters at the centre of the south edge. Test and scan pins lie
# west of it, towards the TAP and the BIST controller.
set south [concat {tck trst_n tms tdi tdo test_mode scan_en} \
             [lmap chain [port_order scan_in*] { list $chain [string map {scan_in scan_out} $chain] }] \
             {rst_n}]
set south [concat {*}$south]
set west_end [expr {[lindex $::stack(spine) 0] + 30 * $dbu}]
set east_end [expr {$::stack(centre) - 20 * $dbu}]
set pitch [expr {($east_end - $west_end) / ([llength $south] - 1)}]
set x $west_end
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -force_to_die_boundary \
    -location [list [expr {$x * $um}] [expr {[$die yMin] * $um}]]
  set assigned($name) 1
  set x [expr {$x + $pitch}]
}
place_pin -pin_name clk -layer Metal2 -force_to_die_boundary \
  -location [list [expr {$::stack(centre) * $um}] [expr {[$die yMin] * $um}]]
set assigned(clk) 1

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { ![info exists assigned([$bterm getName])] } { error "no edge for port [$bterm getName]" }
}
puts "Pins: [array size assigned] ports placed"
