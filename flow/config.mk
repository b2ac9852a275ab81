# ============================================================================
#  config.mk   layout settings of the shape-match engine
# ============================================================================

export DESIGN_NAME     = uhuru_sme
export DESIGN_NICKNAME = uhuru_sme
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
#  Netlist, constraints and views
# ----------------------------------------------------------------------------

# Synthesis runs ahead of the layout flow and leaves its netlist in results.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(FLOW_SDC)

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

# Core of 6012 sites by 545 rows (2885.76 x 2060.10 um), sized from the
# placed cell area for 53% utilization. Margins of 73.44 um west and east
# and 52.92 um north and south hold the edge buses, on the site and row
# grid, so that die and core are both 1.40 to 1.
export CORE_AREA = 73.44 52.92 2959.20 2113.02
export DIE_AREA  = 0 0 3032.64 2165.94

export MAKE_TRACKS        = $(FLOW_SCRIPTS)tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_SCRIPTS)tapcell.tcl

export PDN_TCL      = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)supply_taps.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl

export SCAN_CHAINS = 8
