# ============================================================================
#  fill_import.tcl   metal fill shapes into the routed database
# ============================================================================

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Fill of an earlier pass goes first
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

set input [open $::env(FILL_RECTS)]
set count 0
while { [gets $input line] >= 0 } {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } { error "fill on unknown layer $name" }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr count
}
close $input
if { $count == 0 } { error "no fill shapes in $::env(FILL_RECTS)" }
if { [llength [$block getFills]] != $count } { error "[llength [$block getFills]] fill shapes stored, $count read" }
puts "Fill: $count shapes in the database"
write_db $::env(FILL_DB)
