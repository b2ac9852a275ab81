# ============================================================================
#  sram_advance.tcl   earlier clock at the model SRAMs
# ============================================================================

# The model SRAM read is the longest path, so each model bank's clock is
# taken from higher up its branch of the tree, for as long as it stays
# within SRAM_CLOCK_ADVANCE (ns, flow/config.mk) ahead of its capture flops. Below the bank's clock gate the
# SRAM pins move up, above it the gate's own clock input does. No other
# clock gate is passed and only nets of the same polarity are taken, so the
# gating is unchanged. A bank that the tree clocks too early gets buffers
# in front of its gate instead, because its inputs pay for the lead.
set advance_limit $::env(SRAM_CLOCK_ADVANCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc rise_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return {}
}

proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr loads }
  }
  return $loads
}

# Clock input of a tree cell and whether it inverts
proc clock_input { inst } {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_*   { return [list [$inst findITerm A] 0] }
    sg13g2_inv_*   { return [list [$inst findITerm A] 1] }
    sg13g2_slgcp_* { return [list [$inst findITerm CLK] 0] }
    default        { return {} }
  }
}

# Nets above a net, up to the next clock gate or the port, that carry the
# clock with the same polarity, each with its driver pin
proc same_polarity_nets { net } {
  set nets {}
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq {} } { break }
    set inst [$driver getInst]
    if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } { break }
    set input [clock_input $inst]
    if { $input eq {} } { break }
    lassign $input iterm inverts
    set net [$iterm getNet]
    if { $net eq "NULL" } { break }
    set inversions [expr {$inversions + $inverts}]
    set upper_driver [driver_of $net]
    if { $inversions % 2 == 0 && $upper_driver ne {} } { lappend nets [list $net $upper_driver] }
  }
  return $nets
}

# Tree cells left without loads go, up the branch
proc prune { net } {
  while { [load_count $net] == 0 } {
    set driver [driver_of $net]
    if { $driver eq {} } { return }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if { $input eq {} || [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } { return }
    set upper [[lindex $input 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Flops whose D a net reaches, through buffers
proc data_flops { net } {
  set flops {}
  if { $net eq "NULL" } { return $flops }
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } { continue }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if { $pin eq "D" } {
      lappend flops $inst
    } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend flops {*}[data_flops [[$inst findITerm X] getNet]]
    }
  }
  return $flops
}

set srams {}
foreach inst [$block getInsts] {
  if { [string match *_1024x64_* [[$inst getMaster] getName]] } { lappend srams $inst }
}

set report {}
foreach sram $srams {
  set clock_pins [list [$sram findITerm A_CLK] [$sram findITerm A_BIST_CLK]]

  # Capture flops of the read data
  set capture {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    lappend capture {*}[data_flops [$iterm getNet]]
  }
  if { [llength $capture] == 0 } { error "no capture flops at [$sram getName]" }
  set total 0.0
  foreach flop $capture { set total [expr {$total + [rise_arrival [$flop findITerm CLK]]}] }
  set capture_mean [expr {$total / [llength $capture]}]
  set sram_arrival [rise_arrival [lindex $clock_pins 0]]
  set start [expr {$capture_mean - $sram_arrival}]

  # Places to take the clock from, lowest first, with the SRAM arrival
  # that each would give
  set sram_net [[lindex $clock_pins 0] getNet]
  set gate [[driver_of $sram_net] getInst]
  set places {}
  foreach candidate [same_polarity_nets $sram_net] {
    lassign $candidate net driver
    lappend places [list sram $net [rise_arrival $driver]]
    if { [string match sg13g2_slgcp_* [[[[driver_of $net] getInst] getMaster] getName]] } {
      set gate [[driver_of $net] getInst]
    }
  }
  if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
    error "no clock gate above [$sram getName]"
  }
  set gate_clock [$gate findITerm CLK]
  set at_gate [rise_arrival [$gate findITerm GCLK]]
  foreach candidate [same_polarity_nets [$gate_clock getNet]] {
    lassign $candidate net driver
    lappend places [list gate $net [expr {$at_gate - [rise_arrival $gate_clock] + [rise_arrival $driver]}]]
  }

  # The highest place within the limit
  set chosen {}
  foreach place $places {
    if { $capture_mean - [lindex $place 2] <= $advance_limit } { set chosen $place }
  }
  set levels 0
  if { $chosen ne {} } {
    lassign $chosen where net arrival
    set gate_net [[$gate findITerm GCLK] getNet]
    if { $where eq "gate" && $sram_net ne $gate_net } {
      foreach pin $clock_pins { $pin disconnect; $pin connect $gate_net }
      prune $sram_net
    }
    if { $where eq "sram" } {
      foreach pin $clock_pins { $pin disconnect; $pin connect $net }
      prune $sram_net
    } else {
      set old [$gate_clock getNet]
      $gate_clock disconnect
      $gate_clock connect $net
      prune $old
    }
    set levels [expr {[lsearch -exact $places $chosen] + 1}]
    estimate_parasitics -placement
  }
  set advance [expr {$capture_mean - [rise_arrival [lindex $clock_pins 0]]}]

  # Too early a clock is held back in front of the gate
  set location [$gate getLocation]
  set where [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  while { $advance > $advance_limit && $levels > -8 } {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] \
      -location $where -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set advance [expr {$capture_mean - [rise_arrival [lindex $clock_pins 0]]}]
    incr levels -1
  }
  lappend report [format "  %-60s %6.3f -> %6.3f ns ahead, %+d places" \
    [$sram getName] $start $advance $levels]
}
puts "Model SRAM clocks, ahead of their capture flops (estimated):"
puts [join $report \n]
