# ==========================================================================
#  uhuru_sme_decks.toml   extra DRC rules on the final layout
# ==========================================================================

# The release configuration runs the kit's main deck alone. This one adds
# the extra rules and is run on its own, with --only drc.
include  = "signoff/uhuru_sme.limits.toml"
design   = "design.json"
name     = "uhuru_sme-decks"
patience = 12

# The layout is a setting, so that the changed layout of a metal-only ECO
# is read with -D layout=build/eco/final.
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/uhuru_sme.v"
def   = "$layout/uhuru_sme.def"
gds   = "$layout/uhuru_sme.gds"

# The kit's density rules run on the filled GDS. TopMetal2 is left to the
# chip, so its global minimum is listed in signoff/pending.
[decks]
extra_rules = true
density     = true

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]
