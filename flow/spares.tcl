# ============================================================================
#  spares.tcl   spare cell groups over the placed logic
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Group contents
# ----------------------------------------------------------------------------

# Kind, cell and count in each group. Every input is tied low, so the
# flops sit in reset and every output is at a known level.
set spare_kinds {
  sdff   sg13g2_sdfrbpq_1 2
  nand2  sg13g2_nand2_1   2
  nor2   sg13g2_nor2_1    2
  aoi21  sg13g2_a21oi_1   1
  oai21  sg13g2_o21ai_1   1
  xor2   sg13g2_xor2_1    1
  mux2   sg13g2_mux2_1    1
  inv    sg13g2_inv_1     2
  buf    sg13g2_buf_1     2
}
set gate_kind {icg sg13g2_slgcp_1 1}
set tie_cell  sg13g2_tielo
set tie_fanout 7

# ----------------------------------------------------------------------------
#  Group places
# ----------------------------------------------------------------------------

# The core is cut into squares of the group pitch. A square that holds
# enough logic cells gets one group at their centroid, so that groups
# follow the logic into the spine, the channels and the macro rows.
set pitch     [expr {round($::env(SPARE_GROUP_PITCH) * $dbu)}]
set min_cells $::env(SPARE_MIN_CELLS)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] } { continue }
  if { [string match spare_* [$inst getName]] } { error "spare cells are already placed" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
  dict lappend squares $key [list $x $y]
}

set places {}
# Groups are numbered from the lower left, row by row
set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $squares]]]
foreach key $keys {
  set points [dict get $squares $key]
  if { [llength $points] < $min_cells } { continue }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend places [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
if { [llength $places] == 0 } { error "no square holds $min_cells logic cells" }

# The two groups nearest the unit clock gates at the spine centre also
# hold a clock gate.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set by_distance {}
set index 0
foreach place $places {
  lassign $place x y
  lappend by_distance [list $index [expr {hypot($x - $centre_x, $y - $centre_y)}]]
  incr index
}
set gate_groups [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 1] {lindex $entry 0}]

# ----------------------------------------------------------------------------
#  Cells and ties
# ----------------------------------------------------------------------------

proc new_cell { name cell } {
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } { error "no cell $cell" }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Cells of a group are laid side by side on two rows around the group's
# place, and the legaliser then takes each to the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set index 0
foreach place $places {
  lassign $place x y
  set group [format "spare_g%02d" $index]
  set kinds $spare_kinds
  if { $index in $gate_groups } { lappend kinds {*}$gate_kind }

  set cells {}
  foreach {kind cell count} $kinds {
    for {set number 0} {$number < $count} {incr number} {
      lappend cells [new_cell ${group}_${kind}_$number $cell]
    }
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs $iterm }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set number [llength $ties]
    set tie [new_cell ${group}_tie_$number $tie_cell]
    set net [odb::dbNet_create $block ${group}_low_$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
    lappend ties $tie
  }

  set line_width 0
  foreach inst [concat $cells $ties] { incr line_width [[$inst getMaster] getWidth] }
  set left [expr {$x - $line_width / 4}]
  set offset 0
  set line 0
  foreach inst [concat $cells $ties] {
    if { $line == 0 && $offset > $line_width / 2 } {
      set line 1
      set offset 0
    }
    $inst setLocation [expr {$left + $offset}] [expr {$y + ($line - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    lappend spares $inst
  }
  incr index
}

global_connect

# ----------------------------------------------------------------------------
#  Legalisation and freeze
# ----------------------------------------------------------------------------

# Firm placement keeps every later legalisation from moving a spare, and
# do-not-touch keeps repair from sizing or removing it or its tie net.
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { $net setDoNotTouch 1 }
  }
}

set area 0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Spare cells: %d groups, %d cells, %.0f um2" [llength $places] [llength $spares] $area]
