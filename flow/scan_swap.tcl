# ============================================================================
#  scan_swap.tcl   plain flops of the core clock to scan flops
# ============================================================================

source [file join [file dirname [info script]] scan_domain.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } { error "no scan_en net" }

# Flops of the TAP clock and falling-edge flops stay plain and off the
# chains. The cell is rebuilt under its own name, because the scan twin has
# two more pins and cannot take over the instance.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![dict exists $::scan_twin $cell] } { continue }
  lassign [clock_source [$inst findITerm CLK]] port inversions
  if { $port ne "clk" || $inversions % 2 } {
    incr skipped
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $cell]] $name]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
if { $swapped == 0 } { error "no flop was swapped for a scan flop" }
puts "Scan swap: $swapped flops on the core clock swapped, $skipped left plain"
