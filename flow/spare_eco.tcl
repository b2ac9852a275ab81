# ============================================================================
#  spare_eco.tcl   metal-only change on spare cells
# ============================================================================

set reports $::env(ECO_REPORTS)
file mkdir $reports

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Routing layers and capacities of the flow
define_corners slow fast
source [file join [file dirname [info script]] route_layers.tcl]

# ----------------------------------------------------------------------------
#  Fill and starting state
# ----------------------------------------------------------------------------

# Metal fill is removed here, because the fill stage fills and streams the
# result again after the change.
set fills [$block getFills]
foreach fill $fills { odb::dbFill_destroy $fill }
puts "spare ECO: [llength $fills] fill shapes removed"

# Master, location and orientation of every instance
proc placements { block } {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

set placed_before [placements $block]
set antennas_before [check_antennas]

# ----------------------------------------------------------------------------
#  Change list
# ----------------------------------------------------------------------------

proc fail { message } {
  puts "spare ECO FAILED: $message"
  error "spare ECO: $message"
}

proc is_spare { inst } {
  return [regexp {^spare_g[0-9]+_} [$inst getName]]
}

proc find_pin { block path } {
  set slash [string last / $path]
  if { $slash < 1 } { fail "'$path' is not INSTANCE/PIN" }
  set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if { $inst eq "NULL" } { fail "no instance [string range $path 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if { $iterm eq "NULL" } { fail "no pin $path" }
  if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { fail "$path is a supply pin" }
  return $iterm
}

proc find_signal_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } { fail "no net $name" }
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { fail "$name is a supply net" }
  return $net
}

# One change a line
set changes {}
set file [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if { $line eq "" } { continue }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if { ![dict exists {create_net 2 disconnect 2 connect 3} $command] } {
    fail "line $number: unknown change '$command'"
  }
  if { [llength $words] != [dict get {create_net 2 disconnect 2 connect 3} $command] } {
    fail "line $number: '$line' has the wrong number of words"
  }
  lappend changes [list $number {*}$words]
}
close $file
if { [llength $changes] == 0 } { fail "$::env(ECO_CHANGES) holds no change" }

# ----------------------------------------------------------------------------
#  Edits
# ----------------------------------------------------------------------------

# Spares and their tie nets are do-not-touch, which odb enforces on every
# connection. The mark is lifted for each edit and set again afterwards.
set held_insts {}
set held_nets  {}
proc release { object kind } {
  upvar #0 held_$kind held
  if { [$object isDoNotTouch] } {
    dict set held [$object getName] 1
    $object setDoNotTouch 0
  }
}

global_route -start_incremental

set first_net {}
set touched_nets {}
set created_nets {}
foreach change $changes {
  lassign $change number command first second
  switch $command {
    create_net {
      if { [$block findNet $first] ne "NULL" } { fail "line $number: net $first exists" }
      odb::dbNet_create $block $first
      lappend touched_nets $first
      lappend created_nets $first
    }
    disconnect {
      set iterm [find_pin $block $first]
      set net [$iterm getNet]
      if { $net eq "NULL" } { fail "line $number: $first is not connected" }
      if { ![dict exists $first_net $first] } { dict set first_net $first [$net getName] }
      release [$iterm getInst] insts
      release $net nets
      $iterm disconnect
      lappend touched_nets [$net getName]
    }
    connect {
      set iterm [find_pin $block $first]
      set net [find_signal_net $block $second]
      # An explicit disconnect first, so that no pin leaves its net by accident
      if { [$iterm getNet] ne "NULL" } {
        fail "line $number: $first is on [[$iterm getNet] getName], disconnect it first"
      }
      if { ![dict exists $first_net $first] } { dict set first_net $first {} }
      release [$iterm getInst] insts
      release $net nets
      $iterm connect $net
      lappend touched_nets $second
    }
  }
}

# ----------------------------------------------------------------------------
#  Rules
# ----------------------------------------------------------------------------

# Pins that changed nets
set used_spares {}
dict for {path original} $first_net {
  set iterm [find_pin $block $path]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? {} : [$net getName]}]
  if { [is_spare $inst] } {
    if { $now eq "" && [$iterm isInputSignal] } { fail "spare input $path is left open" }
    dict set used_spares [$inst getName] 1
    continue
  }
  if { $original eq "" } { fail "$path was open, and only spare cells may be taken into use" }
  if { $now eq "" } { fail "$path leaves $original for no net" }
  if { $now eq $original } { fail "$path ends on its own net $original" }
}

# Drivers and loads of the touched nets
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { incr drivers } else { incr loads }
  }
  if { $drivers > 1 } { fail "net $name has $drivers drivers" }
  if { $drivers == 0 && $loads > 0 } { fail "net $name has loads but no driver" }
  if { $drivers + $loads == 0 && $name in $created_nets } { fail "new net $name joins nothing" }
}

# Do-not-touch marks back
dict for {name _} $held_insts { [$block findInst $name] setDoNotTouch 1 }
dict for {name _} $held_nets  { [$block findNet $name] setDoNotTouch 1 }

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

# Old wires of the touched nets
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}

global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports/route_drc.rpt

# A diode would be a new cell, so antennas are cured by layer changes alone
set antennas [check_antennas -report_file $reports/antenna.rpt]
if { $antennas > $antennas_before } {
  repair_antennas -jumper_only
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports/route_drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
if { $antennas > $antennas_before } {
  fail "$antennas antenna violations against $antennas_before before, and only a diode would mend them"
}

# Any line in the router's report counts against the change, also one
# that is not a violation header.
set markers 0
set lines 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if { [string trim $line] eq "" } { continue }
  incr lines
  if { [string match "violation type:*" [string trim $line]] } { incr markers }
}
close $drc
if { $lines > 0 } { fail "$markers routing violations in $reports/route_drc.rpt ($lines lines)" }

# ----------------------------------------------------------------------------
#  Placement check
# ----------------------------------------------------------------------------

set placed_after [placements $block]
set differences {}
dict for {name entry} $placed_before {
  if { ![dict exists $placed_after $name] } {
    lappend differences "$name removed"
  } elseif { [dict get $placed_after $name] ne $entry } {
    lappend differences "$name was $entry, is [dict get $placed_after $name]"
  }
}
dict for {name entry} $placed_after {
  if { ![dict exists $placed_before $name] } { lappend differences "$name added ($entry)" }
}
puts [format "spare ECO: instances %d before, %d after, %d differ in master, location or orientation" \
  [dict size $placed_before] [dict size $placed_after] [llength $differences]]
foreach line [lrange $differences 0 9] { puts "  $line" }
if { [llength $differences] > 0 } { fail "the change is not metal-only" }

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------

puts "spare ECO: [llength $changes] changes applied, spares taken into use: [join [dict keys $used_spares] {, }]"
puts "spare ECO: [llength $touched_nets] nets routed again: [join $touched_nets {, }]"
puts "spare ECO: antenna violations $antennas, routing violations $markers"

write_db $::env(ECO_OUTPUT)

# Views as the final report writes them, without routing obstructions
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
set output [file rootname $::env(ECO_OUTPUT)]
write_def $output.def

# Physical-only cells left out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } { incr signal_pins }
    }
    set type [$master getType]
    set kinds {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}
    if { $signal_pins == 0 || [regexp $kinds $type] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output.v

# The equivalence check compares functional behaviour only, so its copy of
# the netlist has no scan outputs.
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical_only $output.functional.v
