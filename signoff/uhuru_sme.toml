# ==========================================================================
#  uhuru_sme.toml   sign-off configuration of the shape-match engine
# ==========================================================================

include = "signoff/uhuru_sme.limits.toml"
design  = "design.json"

# --------------------------------------------------------------------------
#  Built files
# --------------------------------------------------------------------------

[files]
synth = "build/flow/synth/uhuru_sme.v"
def   = "build/flow/final/uhuru_sme.def"
gds   = "build/flow/final/uhuru_sme.gds"

# --------------------------------------------------------------------------
#  Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
#  Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# --------------------------------------------------------------------------
#  Power workload
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"
