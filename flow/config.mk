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
# The SRAM timing views are run-time copies with the output capacitance
# limit in the library's unit (scripts/sram_liberty.py).
SRAM_LIB_DIR ?= $(WORK_HOME)/lib
SRAM_VIEWS    = $(foreach m,$(SRAMS),$(m)_slow_1p08V_125C $(m)_fast_1p32V_m55C $(m)_typ_1p20V_25C)

export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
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
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)padding.tcl

export SCAN_CHAINS = 8

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

# One group in each square of the core of this pitch (um) that holds at
# least this many logic cells, placed ahead of the clock tree
export SPARE_GROUP_PITCH = 320
export SPARE_MIN_CELLS   = 10

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# eight sinks at most and the root's long wire is buffered. The distance
# cannot be set below 40 rows (151 um). At 160 um the tree builder kept it on
# some placements and dropped it on others, and where it kept it the trunk
# and the deepest branches took twice the cells and the latest sink came
# near the 3.0 ns insertion limit, so the distance is set where the builder
# keeps it.
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)pre_cts.tcl
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 450

# Timing is repaired in the hook, after the constraints are read again
# with the tree built, so that the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)post_cts.tcl
export CONSTRAINTS_SDC        = $(FLOW_SDC)

# The model SRAMs' read access, about 7.7 ns of the 120 MHz grade's
# 8.333 ns at the slow corner, needs their clock this far (ns) ahead of
# their capture flops; their address, enable and clock-gate inputs give
# up the same time (flow/sram_advance.tcl).
export SRAM_CLOCK_ADVANCE = 0.7

# The result stream's registers take m_axis_tready after its 4.9 ns budget
# and 64 enables' worth of buffering, and their outputs have over 2 ns to
# spare at 120 MHz: their gate's clock comes this much later (gate=ns,
# flow/clock_offsets.tcl), within the port registers' 0.5 ns of the mean.
export CLOCK_GATE_OFFSETS = u_clock_reset.u_result_gate.u_cell=0.15

# Hold into the SRAMs at the fast corner needs its own margin. Setup is
# repaired with margin for the fill and for sign-off's extraction.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.2

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_layers.tcl

# Signals stay on Metal1 to Metal5. The grid owns TopMetal1 and the taps
# TopMetal2.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
                             -drc_report_iter_step 5 -verbose 1

# The final report times each corner on its own parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_timing.tcl

# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------

# Margins that the routed design must show at sign-off's parasitics. Hold
# carries 0.02 ns over the 0.03 ns target, because the ECO's extraction
# read hold 0.004 ns better than sign-off's on the same layout. Setup
# carries 0.2 ns over its target for the fill, which sign-off's
# extraction leaves out and which took up to 0.16 ns in release 1.2.
export ECO_SETUP_MARGIN = 0.4
export ECO_HOLD_MARGIN  = 0.05

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only, because the decap cells break rule M1.b. The placer
# takes the widest that fits first. Each filler's Activ tab touches the
# rail's tie strip, so that every rail's ties merge into one polygon with a
# tooth for each filler: the wide fillers give 3.5 times fewer fillers, 2.9
# times fewer vertices in those polygons and more Activ (runs/r10, section 7).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
