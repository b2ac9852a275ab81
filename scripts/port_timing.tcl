# ============================================================================
#  port_timing.tcl   port path figures of the block or its model
# ============================================================================

foreach lib $::env(PORT_LIBS) { read_liberty $lib }

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# With PORT_MODEL set, the block stands as one cell of its timing model in
# a top whose ports are wired straight to the block's pins. Otherwise the
# routed block is timed flat with its parasitics.
if { [info exists ::env(PORT_MODEL)] && $::env(PORT_MODEL) ne "" } {
  read_liberty $::env(PORT_MODEL)

  set netlist [open $::env(PORT_NETLIST)]
  set names {}
  set declarations {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name] } {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif { [regexp {^\s*(wire|assign)\s} $line] } {
      break
    }
  }
  close $netlist
  if { ![llength $names] } { error "no ports in $::env(PORT_NETLIST)" }

  set top [open $::env(PORT_TOP) w]
  puts $top "module handoff_top ([join $names {, }]);"
  puts $top [join $declarations \n]
  puts $top "  $::env(PORT_CELL) u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $::env(PORT_TOP)
  link_design handoff_top
  set design "model [file tail $::env(PORT_MODEL)]"
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  read_def $::env(PORT_DEF)
  read_spef $::env(PORT_SPEF)
  source [file join [file dirname [info script]] .. flow annotation.tcl]
  report_annotation_open_spares_apart
  set design "flat, [file tail $::env(PORT_SPEF)]"
}

set ::clock_tree_built 1
source $::env(PORT_SDC)

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

# Launch edge of a path in seconds, from the clock and edge in its tag
proc launch_time {end} {
  set tag [[$end path] tag]
  if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> name mark] } {
    error "no launch clock in path tag '$tag'"
  }
  set waveform [[lindex [get_clocks $name] 0] waveform]
  return [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
}

# Inputs give the setup and hold time at the pin, the time by which the
# capture edge must follow or precede the pin's arrival. Outputs give the
# clock-to-output delay from the launch edge. The worst path of each edge
# of the pin counts.
set out [open $::env(PORT_CSV) w]
puts $out "# $design"
puts $out "# clk period [format %.3f [get_property [get_clocks clk] period]] ns"
puts $out "port,direction,edge,check,figure_ns,slack_ns,group,endpoint"
set found 0
set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if { $port in $clocks } continue
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -sort_by_slack]
      if { ![llength $ends] } continue
      set end [lindex $ends 0]
      set pin_arrival [get_property [lindex [get_property $end points] 0] arrival]
      set slack [get_property $end slack]
      set edge_time [expr {[$end target_clk_time] * 1e9}]
      if { $check eq "setup" } {
        set figure [expr {$edge_time - ($pin_arrival + $slack)}]
      } else {
        set figure [expr {$pin_arrival - $slack - $edge_time}]
      }
      puts $out [format "%s,input,%s,%s,%.5f,%.5f,%s,%s" $port $edge $check $figure $slack \
        [$end path_group_name] [get_full_name [get_property $end endpoint]]]
      incr found
    }
  }
}

foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach edge {rise fall} {
    foreach {check side} {max max min min} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -sort_by_slack]
      if { ![llength $ends] } continue
      set end [lindex $ends 0]
      set figure [expr {[get_property $end arrival] - [launch_time $end] * 1e9}]
      puts $out [format "%s,output,%s,%s,%.5f,%.5f,%s,%s" $port $edge $check $figure \
        [get_property $end slack] [$end path_group_name] [get_full_name [get_property $end startpoint]]]
      incr found
    }
  }
}
close $out
puts "port figures: $found, $design"
