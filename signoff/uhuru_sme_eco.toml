# ==========================================================================
#  uhuru_sme_eco.toml   sign-off of the metal-only ECO at 103 MHz
# ==========================================================================

include = ["signoff/uhuru_sme.limits.toml", "signoff/uhuru_sme.block.toml"]
design  = "design_eco.json"
name    = "uhuru_sme-eco"

# The flow variant is a setting, so that a variant made from a copy of the
# change script can be judged with -D variant=NAME.
[vars]
variant = "spare_eco"

# --------------------------------------------------------------------------
#  Built files
# --------------------------------------------------------------------------

# Release 2.1 changes the function, so the design file names the patched
# copy of the sources that make writes into the build folder, and the
# layout is compared with the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/uhuru_sme.v"
def   = "build/flow/results/ihp-sg13g2/uhuru_sme/$variant/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/uhuru_sme/$variant/6_final.gds"

# --------------------------------------------------------------------------
#  Power workload
# --------------------------------------------------------------------------

# The design file gives every run the patched cases, which is part of the
# run's name
[power]
workload = "test=workload,cases=cases"
mode     = "func"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# --------------------------------------------------------------------------
#  Modes
# --------------------------------------------------------------------------

# The constraints take the core period of the grade, 9.708 ns (103 MHz),
# from CORE_PERIOD_NS (constraints/grade.sdc).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "9.708" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "9.708" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "9.708" }

# --------------------------------------------------------------------------
#  Frozen since the release
# --------------------------------------------------------------------------

# Spares are reconnected, so the netlist and logic are free. Signals are
# routed up to Metal5, so the two top metals and their vias hold the grid
# and its fill alone and must not change. The start is the release's DEF,
# written from its database by the final report, because sign-off cannot
# read the database of the layout tool (schema revision 0.139 > 0.129).
[frozen]
start  = "build/flow/results/ihp-sg13g2/uhuru_sme/base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# --------------------------------------------------------------------------
#  Goals of the change
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
