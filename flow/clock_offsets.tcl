# ============================================================================
#  clock_offsets.tcl   later clocks behind chosen clock gates
# ============================================================================

# Registers whose inputs arrive late and whose outputs have time to spare
# are clocked later than the tree balances them: buffers go in front of
# their clock gate until the gate's clock is later by the offset that
# CLOCK_GATE_OFFSETS names (gate instance=ns, flow/config.mk). The gate and
# every register below it move together, so the gating stays as built.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc gate_arrival { gate pin } {
  return [get_property [sta::find_pin "[$gate getName]/$pin"] arrival_max_rise]
}

set report {}
foreach entry $::env(CLOCK_GATE_OFFSETS) {
  if { ![regexp {^(.+)=([0-9.]+)$} $entry -> name offset] } {
    error "clock_offsets: '$entry' is not gate=ns"
  }
  set gate [$block findInst $name]
  if { $gate eq "NULL" } { error "clock_offsets: no instance $name" }
  if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
    error "clock_offsets: $name is not a clock gate"
  }
  set start [gate_arrival $gate GCLK]
  set location [$gate getLocation]
  set where [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set buffers 0
  set step 0.0
  # Another buffer is taken while it is expected to bring the gate nearer
  # the offset, each step estimated by the one before
  while { $buffers < 12 } {
    set now [expr {[gate_arrival $gate GCLK] - $start}]
    if { $now + $step / 2.0 >= $offset } { break }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin "$name/CLK"]] \
      -location $where -buffer_name gate_clock_delay -net_name gate_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set step [expr {[gate_arrival $gate GCLK] - $start - $now}]
    incr buffers
  }
  lappend report [format "  %-50s %d buffers, %6.3f ns later (asked %.3f)" \
    $name $buffers [expr {[gate_arrival $gate GCLK] - $start}] $offset]
}
puts "Clock gate offsets (estimated):"
puts [join $report \n]
