# ============================================================================
#  handoff_extract.tcl   parasitics of the routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
puts "Fill: [llength [[ord::get_db_block] getFills]] shapes"

# The kit's rules hold one nominal model. The corner files are scaled from
# it afterwards, so the block is extracted once.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
