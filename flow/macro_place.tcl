# ============================================================================
#  macro_place.tcl   SRAM columns and candidate stores
# ============================================================================

source [file join [file dirname [info script]] stack.tcl]

proc place_sram { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
#  Columns
# ----------------------------------------------------------------------------

foreach {inst column slot} $::placement {
  lassign $::stack($slot) y orient
  place_sram $inst $::stack($column) $y $orient
}

# ----------------------------------------------------------------------------
#  Candidate stores
# ----------------------------------------------------------------------------

# Pins face the spine: the north store keeps its pins at the bottom edge.
place_sram $::macro(candidate,0) $::stack(candidate_x) $::stack(candidate_north) R0
place_sram $::macro(candidate,1) $::stack(candidate_x) $::stack(candidate_south) MX

# ----------------------------------------------------------------------------
#  Legality
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } { error "macro $name is not placed" }
  if { [$inst getOrient] ni {R0 MX} } { error "macro $name is [$inst getOrient]" }
  if { [$box xMin] % $grid || [$box yMin] % $grid } { error "macro $name is off the manufacturing grid" }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro $name leaves the core"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
puts "Macro placement: [llength $placed] macros placed and legal"

# ----------------------------------------------------------------------------
#  Capture flops at the pins
# ----------------------------------------------------------------------------

# A read leaves about 1.5 ns for wire and skew to its capture flops, so the
# flops that take A_DOUT are held to a strip of the channel along the pin
# edge. The strip starts past the halo and is 30 um deep.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {int($halo_y * $dbu)}]
set depth [expr {30 * $dbu}]
set held 0
foreach inst $placed {
  set flops {}
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "D" && [[$load getInst] getRegion] eq "NULL" } {
        lappend flops [$load getInst]
      }
    }
  }
  if { [llength $flops] == 0 } { error "no capture flops found for [$inst getName]" }

  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set y_high [expr {[$box yMin] - $halo}]
    set y_low  [expr {$y_high - $depth}]
  } else {
    set y_low  [expr {[$box yMax] + $halo}]
    set y_high [expr {$y_low + $depth}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops { $group addInst $flop }
  incr held [llength $flops]
}
puts "Capture flops: $held held at the pin edges of [llength $placed] macros"
