# ============================================================================
#  clock_wires.tcl   clock net wires as fill keep-outs
# ============================================================================

read_db $::env(FILL_DB)
set block [ord::get_db_block]

# Every wire segment of a clock net, as layer and box in database units
set out [open $::env(FILL_CLOCK_WIRES) w]
set shape [odb::dbShape]
set nets 0
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } { continue }
  incr nets
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while { [$iterator next $shape] } {
    if { [$shape isVia] } { continue }
    puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    incr count
  }
}
close $out
if { $count == 0 } { error "no clock wires found" }
puts "Clock wires: $count segments on $nets nets"
