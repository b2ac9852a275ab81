# ============================================================================
#  corner_rc.tcl   wire estimates per corner, as sign-off extracts
# ============================================================================

# Sign-off extracts with the kit's nominal rules, takes 1.12 and 0.88 times
# their capacitance at the slow and fast corners, and counts each cut at the
# technology LEF's resistance. The platform's values are one nominal set
# for both corners with a tenth of that cut resistance, and they stay in
# the database, so the stock final report read setup 0.43 ns and hold
# 0.02 ns better than sign-off. Estimates are scaled the same way here, for
# every repair after the tree.
set ::corner_capacitance {slow 1.12 fast 0.88}

# Platform values
set ::nominal_layer_rc {}
set ::nominal_wire_rc  {}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] \n] {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
          $line -> layer resistance capacitance] } {
    dict set ::nominal_layer_rc $layer [list $resistance $capacitance]
  } elseif { [regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
          $line -> kind resistance capacitance] } {
    dict set ::nominal_wire_rc $kind [list $resistance $capacitance]
  }
}
close $platform_rc
if { [dict size $::nominal_layer_rc] == 0 || [dict size $::nominal_wire_rc] != 2 } {
  error "corner_rc: no layer or wire values found in the platform's setRC.tcl"
}

# Cut resistance of the technology LEF, in ohms
set ::cut_resistance {}
set tech_lef [open $::env(TECH_LEF)]
set layer {}
set type {}
foreach line [split [read $tech_lef] \n] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set type {}
  } elseif { [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind] } {
    set type $kind
  } elseif { $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    dict set ::cut_resistance $layer $ohms
  } elseif { [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer } {
    set layer {}
    set type {}
  }
}
close $tech_lef
foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if { ![dict exists $::cut_resistance $cut] } { error "corner_rc: no resistance for $cut in the technology LEF" }
}

# Estimates per corner. Liberty's resistance unit is the kilohm.
dict for {corner factor} $::corner_capacitance {
  dict for {layer rc} $::nominal_layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $factor}]
  }
  foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -corner $corner -via $cut -resistance [expr {[dict get $::cut_resistance $cut] / 1000.0}]
  }
  dict for {kind rc} $::nominal_wire_rc {
    lassign $rc resistance capacitance
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}
puts "Estimates per corner: capacitance [join [dict values $::corner_capacitance] { and }] times nominal, cuts at the technology LEF's resistance"

# Extraction of a routed block gives the database the LEF's cut resistance
# first, write_spef's file is the nominal one, and each corner reads a copy
# with its capacitance unit scaled.
proc extract_corners { spef_base } {
  set tech [ord::get_db_tech]
  dict for {cut ohms} $::cut_resistance { [$tech findLayer $cut] setResistance $ohms }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_base.spef
  set nominal [open $spef_base.spef]
  set text [read $nominal]
  close $nominal
  dict for {corner factor} $::corner_capacitance {
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1 } {
      error "extract_corners: $spef_base.spef has no capacitance unit of 1 PF"
    }
    set copy [open ${spef_base}_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
    read_spef -corner $corner ${spef_base}_$corner.spef
  }
}
