# ============================================================================
#  picture.tcl   small picture of the placed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the supply wires, which would cover them
set options {}
foreach {control value} {
  Nets/Power          false
  Nets/Ground         false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
