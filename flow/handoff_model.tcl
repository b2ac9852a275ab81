# ============================================================================
#  handoff_model.tcl   Liberty timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the model takes the
# slow corner's clock-to-output at every corner.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# The constraints come from a copy without driving cells. A driving cell
# on clk would be counted into every arc of the model.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
#  Model
# ----------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) \
  $::env(HANDOFF_LIB)
