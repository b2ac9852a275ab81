# ============================================================================
#  annotation.tcl   parasitic annotation of the drivers, open spares apart
# ============================================================================

# The outputs of the spare cells are open, so they have no net and no
# parasitics, and the annotation report counts each as an unannotated
# driver. This report sets them apart: it prints the annotation report's
# own summary line for every other unannotated or partially annotated
# driver, which the views' message check stops on, and a line of its own
# for the open spare outputs. A spare output that is on a net is counted
# with the others.
proc report_annotation_open_spares_apart {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set counts [dict create unannotated 0 partial 0]
  set open_spares 0
  set section {}
  set others {}
  foreach line [split $text \n] {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
      set section unannotated
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
      set section partial
      continue
    }
    set name [string trim $line]
    if { $name eq "" } { continue }
    if { $section eq "" } { error "annotation report: unexpected line '$line'" }
    if { $section eq "unannotated" && [regexp {^spare_g[0-9]+_[a-z0-9]+_[0-9]+/[A-Z]+$} $name] } {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } { error "annotation report: no pin $name" }
      set net [$pin net]
      if { $net eq "NULL" || $net eq "" } {
        incr open_spares
        continue
      }
    }
    dict incr counts $section
    if { [llength $others] < 10 } { lappend others $name }
  }
  puts "Annotation: $open_spares open spare outputs without a net or parasitics"
  puts "Found [dict get $counts unannotated] unannotated drivers."
  puts "Found [dict get $counts partial] partially unannotated drivers."
  foreach name $others { puts "  $name" }
}
