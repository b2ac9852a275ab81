# ============================================================================
#  handoff_abstract.tcl   LEF abstract of the routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  TopMetal2 holds the taps alone
# ----------------------------------------------------------------------------

# The chip routes over the rest of TopMetal2, so the abstract must not block
# it. Stop if the block has TopMetal2 metal outside its own tap pins.
set taps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc inside_tap {taps x0 y0 x1 y1} {
  foreach tap $taps {
    lassign $tap tx0 ty0 tx1 ty1
    if {$x0 >= $tx0 && $y0 >= $ty0 && $x1 <= $tx1 && $y1 <= $ty1} { return 1 }
  }
  return 0
}

set stray 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"} continue
        if {![inside_tap $taps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          incr stray
        }
      }
    }
  }
}
puts "TopMetal2 taps: [llength $taps], shapes outside them: $stray"
if {$stray > 0} {
  error "TopMetal2 carries metal outside the supply taps"
}

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------

# Every routing layer under the grid is blocked over the whole die. The
# obstruction on TopMetal2 is then taken out again, because the only metal
# there is that of the tap pins, shown above.
set whole $::env(HANDOFF_LEF).whole
write_abstract_lef -bloat_occupied_layers $whole

set source [open $whole r]
set target [open $::env(HANDOFF_LEF) w]
set in_obs 0
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal2"}]
  }
  if {!$skip || !$in_obs} { puts $target $line }
}
close $source
close $target
file delete $whole
