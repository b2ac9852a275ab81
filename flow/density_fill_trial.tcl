# ============================================================================
#  density_fill_trial.tcl   the layout tool's density fill on the routed block
# ============================================================================

# A trial beside the flow's own fill: the kit's fill rules for the layout
# tool (TopMetal2 left out and a space to the outline given, as the block
# needs) on the routed database before fill. It prints the fill area of
# each layer, and of the flow's own fill from its rectangle list, so that
# the two can be compared on the same drawn layout.

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

foreach fill [$block getFills] { odb::dbFill_destroy $fill }

set started [clock seconds]
density_fill -rules $::env(TRIAL_RULES)
puts "trial: density fill took [expr {[clock seconds] - $started}] s"

proc value_or_zero { values key } {
  if { [dict exists $values $key] } { return [dict get $values $key] }
  return 0
}

set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set tool_area [dict create]
set tool_count [dict create]
foreach fill [$block getFills] {
  set box [$fill getRect]
  set name [[$fill getTechLayer] getName]
  dict incr tool_count $name
  dict set tool_area $name [expr {[value_or_zero $tool_area $name] \
    + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set own_area [dict create]
set own_count [dict create]
set input [open $::env(TRIAL_OWN_RECTS)]
while { [gets $input line] >= 0 } {
  lassign $line name x1 y1 x2 y2
  dict incr own_count $name
  dict set own_area $name [expr {[value_or_zero $own_area $name] \
    + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
}
close $input

puts [format "trial: %-10s %10s %10s %12s %12s" layer "tool fill" "own fill" "tool share" "own share"]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  puts [format "trial: %-10s %10d %10d %11.2f%% %11.2f%%" $name \
    [value_or_zero $tool_count $name] [value_or_zero $own_count $name] \
    [expr {100.0 * [value_or_zero $tool_area $name] / $die_area}] \
    [expr {100.0 * [value_or_zero $own_area $name] / $die_area}]]
}
