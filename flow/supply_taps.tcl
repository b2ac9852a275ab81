# ============================================================================
#  supply_taps.tcl   TopMetal2 supply taps on the strap ends
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]

# Five taps on each edge, in the order VDD VSS VDD VSS VDD on the north
# edge and the other way round on the south edge, each over the end of the
# nearest TopMetal1 strap of its net.
set tap_width  [expr {24 * $dbu}]
set tap_length [expr {40 * $dbu}]
set cut_pitch  [expr {2 * $dbu}]
set edges [list north [expr {[$die yMax] - $tap_length}] {VDD VSS VDD VSS VDD} \
                south [$die yMin]                        {VSS VDD VSS VDD VSS}]

proc strap_ends { net layer } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# Straps drawn to the die edge come with pins of their own, which go: the
# block is fed at its taps alone.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { continue }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}

foreach {edge y_low names} $edges {
  set index 0
  foreach name $names {
    set net [$block findNet $name]
    set target [expr {[$die xMin] + ([$die dx] * (2 * $index + 1)) / 10}]
    set best {}
    foreach strap [strap_ends $net $top_metal1] {
      lassign $strap xl xh yl yh
      if { $yl > $y_low || $yh < $y_low + $tap_length } { continue }
      set distance [expr {abs(($xl + $xh) / 2 - $target)}]
      if { $best eq {} || $distance < [lindex $best 0] } { set best [list $distance $xl $xh] }
    }
    if { $best eq {} } { error "no $name strap reaches the $edge edge" }
    lassign $best distance xl xh
    set centre [expr {($xl + $xh) / 2}]
    set tap_xl [expr {$centre - $tap_width / 2}]
    set tap_xh [expr {$centre + $tap_width / 2}]
    set y_high [expr {$y_low + $tap_length}]

    # Shape, cuts over the strap and block pin
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal2 $tap_xl $y_low $tap_xh $y_high STRIPE
    set margin [expr {$dbu}]
    for {set x [expr {$xl + $margin}]} {$x <= $xh - $margin} {incr x $cut_pitch} {
      for {set y [expr {$y_low + $margin}]} {$y <= $y_high - $margin} {incr y $cut_pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $tap_xl $y_low $tap_xh $y_high
    $bpin setPlacementStatus FIRM
    incr index
  }
}
puts "Supply taps: 10 TopMetal2 taps placed"

source [file join [file dirname [info script]] check_grid.tcl]
