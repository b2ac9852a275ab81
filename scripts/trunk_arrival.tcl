# ============================================================================
#  trunk_arrival.tcl   slow-corner arrival along the clock trunk
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count 2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
  read_liberty $::env(SRAM_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_def $::env(FINAL)/uhuru_sme.def
read_sdc $::env(FINAL)/uhuru_sme.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL)/uhuru_sme.spef

# Trunk cells in order from the pin
# The rising arrival after an odd number of inverters follows the falling
# edge of the pin, half a period later, so read every second cell.
foreach cell $::env(CHAIN) {
  set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
  switch -glob $master {
    sg13g2_inv_* { set output Y }
    default      { set output X }
  }
  puts [format "trunk %-44s %-14s in %6.3f  out %6.3f ns" $cell $master \
    [get_property [get_pins $cell/A] arrival_max_rise] \
    [get_property [get_pins $cell/$output] arrival_max_rise]]
}
