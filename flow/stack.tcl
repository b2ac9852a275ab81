# ============================================================================
#  stack.tcl   macro columns, channels and spine of the floorplan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]

# ----------------------------------------------------------------------------
#  Macros by master and bank number
# ----------------------------------------------------------------------------

# The bank is the last number in the instance path (g_bank[5].u_sram.u_macro).
array unset ::macro
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } { continue }
  switch -glob [$master getName] {
    *_512x64_*  { set kind pyramid }
    *_1024x64_* { set kind model }
    *_256x48_*  { set kind candidate }
    default     { error "unexpected macro [$inst getName] of [$master getName]" }
  }
  if { ![regexp {.*?(\d+)\D*$} [$inst getName] -> bank] } {
    error "no bank number in [$inst getName]"
  }
  if { [info exists ::macro($kind,$bank)] } {
    error "two $kind macros with bank $bank: [$inst getName], [[set ::macro($kind,$bank)] getName]"
  }
  set ::macro($kind,$bank) $inst
  set size($kind) [list [$master getWidth] [$master getHeight]]
}
foreach {kind count} {pyramid 8 model 4 candidate 2} {
  for {set bank 0} {$bank < $count} {incr bank} {
    if { ![info exists ::macro($kind,$bank)] } { error "$kind bank $bank not found" }
  }
}
lassign $size(pyramid)   pyramid_width   pyramid_height
lassign $size(model)     model_width     model_height
lassign $size(candidate) candidate_width candidate_height

# ----------------------------------------------------------------------------
#  Column stack
# ----------------------------------------------------------------------------

# Back-to-back macros keep one row apart, so that neither outline touches
# the other, and three channels share the rest of the core height. Macro
# origins sit on rows, and channel 1 takes what that rounding leaves.
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set back_gap $site_height
set stack_height [expr {4 * $pyramid_height + 2 * $model_height + 2 * $back_gap}]
set channel [expr {($y1 - $y0 - $stack_height - 3 * $site_height) / 3 / $site_height * $site_height}]
if { $channel < 40 * $site_height } { error "channels of [expr {$channel / $dbu}] um are too low" }

proc snap_up { value origin pitch } {
  return [expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}]
}

# Slots from the south, each with its orientation and the channel it faces
set y $y0
set ::stack(model_lower)     [list $y MX]
set ::stack(channel3)      [list [expr {$y + $model_height}] [expr {$y + $model_height + $channel}]]
set y [snap_up [lindex $::stack(channel3) 1] $y0 $site_height]
set ::stack(model_upper)    [list $y R0]
set y [snap_up [expr {$y + $model_height + $back_gap}] $y0 $site_height]
set ::stack(pyramid_lower_odd)  [list $y MX]
set ::stack(channel2)      [list [expr {$y + $pyramid_height}] [expr {$y + $pyramid_height + $channel}]]
set y [snap_up [lindex $::stack(channel2) 1] $y0 $site_height]
set ::stack(pyramid_lower_even) [list $y R0]
set y [snap_up [expr {$y + $pyramid_height + $back_gap}] $y0 $site_height]
set ::stack(pyramid_upper_odd)  [list $y MX]
set y_low [expr {$y + $pyramid_height}]
set y [expr {$y1 - $pyramid_height}]
set y [expr {$y0 + ($y - $y0) / $site_height * $site_height}]
set ::stack(channel1)      [list $y_low $y]
set ::stack(pyramid_upper_even) [list $y R0]
if { $y - $y_low < $channel } { error "column stack does not fit the core height" }

# West column flush with the core edge, east column on the site grid
set ::stack(west) $x0
set ::stack(east) [expr {$x0 + ($x1 - $pyramid_width - $x0) / $site_width * $site_width}]
set ::stack(spine) [list [expr {$x0 + $pyramid_width}] $::stack(east)]
set ::stack(centre) [expr {$x0 + ($x1 - $x0) / 2 / $site_width * $site_width}]

# Candidate stores east of the centre line, clear of the clock pin
set ::stack(candidate_x) [expr {$::stack(centre) + 25 * $site_width}]
set ::stack(candidate_north) [expr {$y0 + ($y1 - $candidate_height - $y0) / $site_height * $site_height}]
set ::stack(candidate_south) $y0
if { $::stack(candidate_x) + $candidate_width > $::stack(east) - 20 * $dbu } {
  error "candidate stores do not fit the spine east of the centre"
}

# ----------------------------------------------------------------------------
#  Bank to slot
# ----------------------------------------------------------------------------

# Each pyramid channel serves one row bank, even word parity to the north.
# Row banks 0 and 1 and model pair 0 stand in the west column.
set ::placement {}
foreach {column base} {west 0 east 4} {
  lappend ::placement $::macro(pyramid,[expr {$base + 0}]) $column pyramid_upper_even
  lappend ::placement $::macro(pyramid,[expr {$base + 1}]) $column pyramid_upper_odd
  lappend ::placement $::macro(pyramid,[expr {$base + 2}]) $column pyramid_lower_even
  lappend ::placement $::macro(pyramid,[expr {$base + 3}]) $column pyramid_lower_odd
}
foreach {column base} {west 0 east 2} {
  lappend ::placement $::macro(model,[expr {$base + 0}]) $column model_upper
  lappend ::placement $::macro(model,[expr {$base + 1}]) $column model_lower
}

puts [format "Stack: channels of %.1f, %.1f and %.1f um, spine %.1f um wide" \
  {*}[lmap name {channel1 channel2 channel3} { expr {([lindex $::stack($name) 1] - [lindex $::stack($name) 0]) / double($dbu)} }] \
  [expr {([lindex $::stack(spine) 1] - [lindex $::stack(spine) 0]) / double($dbu)}]]
