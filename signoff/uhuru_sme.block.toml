# ==========================================================================
#  uhuru_sme.block.toml   sign-off settings that both speed grades share
# ==========================================================================

# The 103 MHz and 120 MHz configurations (uhuru_sme.toml, uhuru_sme_120.toml)
# judge one layout, and the metal-only ECO's configurations its changed
# copy. They include this file beside their own limits, and set their
# files, their modes, whose constraints take the grade's period, and their
# power workload, which names a run of their design file.

# --------------------------------------------------------------------------
#  Decks
# --------------------------------------------------------------------------

# The block has over 10,000 cells, so DRC runs the main deck alone, as a
# release run does; the extra rules took over 85 minutes in run r05.
[decks]
extra_rules = false

# --------------------------------------------------------------------------
#  Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

# --------------------------------------------------------------------------
#  Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "Core reset. It asserts asynchronously and is released through the two-flop reset synchronizer in clock_reset."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode selects rst_n around the reset synchronizer, so that the tester drives every flop's reset from the pin. The tester holds rst_n high through shift and capture."

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n resets the TAP flops directly and asynchronously, without a synchronizer, as IEEE 1149.1 provides. tms must be high while trst_n rises, so the state machine stays in Test-Logic-Reset and no TAP flop changes on the first rising tck after the release."

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request", "u_tap.bist_groups"]
reason = "BIST_CONTROL REQUEST and GROUPS into clk, one two-flop synchronizer a bit in mbist. The controller takes GROUPS one cycle after it sees the synchronized REQUEST rise, when every bit has settled."

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_running", "u_mbist.bist_done", "u_search_core.*.u_collar.fail"]
reason = "BIST_STATUS into tck, one two-flop synchronizer a bit in the TAP. FAIL and DONE are static once RUNNING has fallen, which is when the status is read."

# --------------------------------------------------------------------------
#  Inserted scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Eight scan chains are stitched by location after the first global placement. The RTL ties scan_out low and leaves scan_in unread."
