# ==========================================================================
#  uhuru_sme_120.toml   sign-off configuration of the 120 MHz grade
# ==========================================================================

include = ["signoff/uhuru_sme_120.limits.toml", "signoff/uhuru_sme.block.toml"]
design  = "design_120.json"

# --------------------------------------------------------------------------
#  Built files
# --------------------------------------------------------------------------

[files]
synth = "build/flow/synth/uhuru_sme.v"
def   = "build/flow/final/uhuru_sme.def"
gds   = "build/flow/final/uhuru_sme.gds"

# --------------------------------------------------------------------------
#  Power workload
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# --------------------------------------------------------------------------
#  Modes
# --------------------------------------------------------------------------

# The constraints take the core period of the grade, 8.333 ns (120 MHz),
# from CORE_PERIOD_NS (constraints/grade.sdc).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }
