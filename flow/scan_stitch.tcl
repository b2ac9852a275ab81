# ============================================================================
#  scan_stitch.tcl   scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] scan_domain.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
#  Scan flops and their places
# ----------------------------------------------------------------------------

set scan_cells [dict values $::scan_twin]
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_cells } { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if { $count < $chains } { error "only $count scan flops for $chains chains" }

# ----------------------------------------------------------------------------
#  Order
# ----------------------------------------------------------------------------

# The flops are cut into one strip of equal count per chain, west to east.
# A chain climbs the west half of its strip and comes down the east half,
# crossing each band of 40 um in a serpentine, so that both of its ends lie
# near the scan pins on the south edge.
set band [expr {40 * $dbu}]
proc serpentine { flops band descending } {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if { $descending } { set keys [lreverse $keys] }
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { $flip } { set row [lreverse $row] }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

proc fit_to_end { inst } {
  if { [string match *first_stage* [$inst getName]] } { return 0 }
  set net [[$inst findITerm Q] getNet]
  return [expr { $net eq "NULL" || [llength [$net getITerms]] <= 5 }]
}

set flops [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {(($chain + 1) * $count) / $chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 0] \
                    [serpentine [lrange $strip $half end] $band 1]]

  # A chain never ends on the first stage of a synchronizer, which would
  # put a crossing straight onto the scan output, nor on a flop with a wide
  # output net such as the synchronized reset.
  set last [expr {[llength $order] - 1}]
  while { $last >= 0 && ![fit_to_end [lindex $order $last 0]] } { incr last -1 }
  if { $last < 0 } { error "chain $chain has no flop that may end it" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Nor does it begin on one, so that the scan input never feeds a
  # synchronizer's first stage straight from the pin.
  set first 0
  while { $first < [llength $order] && [string match *first_stage* [[lindex $order $first 0] getName]] } { incr first }
  if { $first >= [llength $order] - 1 } { error "chain $chain has no flop that may begin it" }
  set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]

  set chain_order($chain) $order
  set start $end
}

# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A scan port that the flow left without a buffer gets one of its own next
# to the pin, because the RTL leaves scan_in unread and scan_out tied.
proc port_buffer { bterm } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set inst [odb::dbInst_create $block $master "${name}_buffer"]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The net that a port reaches, past its buffer
proc port_side_input { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } { error "no port $port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  [$buffer findITerm X] connect $inner
  return $inner
}
proc port_side_output { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } { error "no port $port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [$inst findITerm A]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm X] connect $net
  return [$buffer findITerm A]
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_side_input "scan_in\[$chain\]"]
  set length 0
  set last_place {}
  foreach flop $chain_order($chain) {
    lassign $flop inst x y
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] ne "NULL" } { $scan_data disconnect }
    $scan_data connect $previous
    set previous [output_net $inst]
    if { $last_place ne {} } {
      set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    }
    set last_place [list $x $y]
  }

  # The scan output loses its tie cell and takes the last flop
  set sink [port_side_output "scan_out\[$chain\]"]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if { $old ne "NULL" } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } { odb::dbNet_destroy $old }
  }
  lappend report [format "chain %d  %4d flops  %7.0f um  first %s  last %s" $chain \
    [llength $chain_order($chain)] [expr {double($length) / $dbu}] \
    [[lindex $chain_order($chain) 0 0] getName] [[lindex $chain_order($chain) end 0] getName]]
}
puts "Scan stitch: $count flops on $chains chains"
puts [join $report \n]

# ----------------------------------------------------------------------------
#  Port buffers
# ----------------------------------------------------------------------------

# Timing repair takes out buffers that it finds useless, port buffers too,
# which would leave a port on bare logic. Each port keeps its own.
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" } { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
global_connect
puts "Port buffers: $kept kept through repair"
