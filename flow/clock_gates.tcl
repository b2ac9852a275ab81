# ============================================================================
#  clock_gates.tcl   unit and group clock gates before the tree
# ============================================================================

source [file join [file dirname [info script]] stack.tcl]

set root_net [[$block findBTerm clk] getNet]

# The tree's own non-default rules are replaced by the trunk rule after it
set_cts_config -apply_ndr none

# ----------------------------------------------------------------------------
#  Gates by level
# ----------------------------------------------------------------------------

set unit_gates  {}
set group_gates {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } { continue }
  if { [$inst isDoNotTouch] } { continue }
  if { [[$inst findITerm CLK] getNet] eq $root_net } {
    lappend unit_gates $inst
  } else {
    lappend group_gates $inst
  }
}
if { [llength $unit_gates] == 0 } { error "no unit clock gate on the clock root" }

proc move_cell { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
#  Unit gates at the spine centre
# ----------------------------------------------------------------------------

# Two rows of gates, 12 um apart, on either side of the centre line
set centre_x $::stack(centre)
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {12 * $dbu}]
set count [llength $unit_gates]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  set column [expr {$index / 2 - ($count - 1) / 4}]
  set row    [expr {$index % 2}]
  move_cell $inst [expr {$centre_x + $column * $step}] [expr {$centre_y + ($row - 0.5) * $step}]
  incr index
}

# ----------------------------------------------------------------------------
#  Group gates among their sinks
# ----------------------------------------------------------------------------

# A gate that clocks a macro stands in the channel in front of its clock
# pin, 20 um out, which is inside the capture strip past the 10 um halo. A
# gate of registers stands at their centroid.
set offset [expr {20 * $dbu}]
set macro_gates 0
foreach inst $group_gates {
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  set macro {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set sink [$iterm getInst]
    if { [[$sink getMaster] isBlock] } { set macro $sink }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [$sink getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if { $sinks == 0 } { continue }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  if { $macro ne {} } {
    set box [$macro getBBox]
    if { [$macro getOrient] eq "R0" } {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    incr macro_gates
  }
  move_cell $inst $x $y
}

# The tree builder and the repairs would move the gates back among their
# loads, so they are held where they stand once legal.
detailed_placement
foreach inst [concat $unit_gates $group_gates] {
  $inst setPlacementStatus FIRM
}
puts "Clock gates: [llength $unit_gates] unit gates at the spine centre,\
  [llength $group_gates] group gates among their sinks ($macro_gates at macros)"

# Crossbar cells keep their free sites
source [file join [file dirname [info script]] padding.tcl]
