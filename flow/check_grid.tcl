# ============================================================================
#  check_grid.tcl   supply connections and TopMetal2 use
# ============================================================================

set block [ord::get_db_block]

# Every supply pin of every instance on a net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if { $open } { error "$open supply pins are not connected" }

# The grid itself
foreach net {VDD VSS} {
  check_power_grid -net $net {*}[expr {[info exists ::grid_placed] ? {} : {-floorplanning}}]
}

# TopMetal2 carries the taps and nothing else
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $top_metal2 } { incr shapes }
    }
  }
}
if { $shapes != 10 } { error "$shapes TopMetal2 shapes, against the 10 supply taps" }
puts "Grid check: supply pins connected, VDD and VSS whole, TopMetal2 only at the taps"
