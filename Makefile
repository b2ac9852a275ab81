# ============================================================================
#  Makefile   build of the shape-match engine
# ============================================================================

TOP      := uhuru_sme
BUILD    := build
FLOW_DIR := $(BUILD)/flow
STAMPS   := $(FLOW_DIR)/stamps

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Run-time copies of the SRAM views, by their real path, because the
# equivalence checker refuses a path through the build folder's link
$(shell mkdir -p $(FLOW_DIR)/lib)
export SRAM_LIB_DIR := $(realpath $(FLOW_DIR)/lib)

include flow/config.mk
include tools/tools.mk

# ----------------------------------------------------------------------------
#  Speed grades
# ----------------------------------------------------------------------------

# One layout serves two grades of clk, 103 MHz and 120 MHz. It is closed at
# the faster one: every step of the flow reads the constraints with its
# period (constraints/grade.sdc). GRADE picks the grade of the own checks
# and of the hand-off's figures, and sign-off has a configuration for each.
GRADES           := 103 120
GRADE_PERIOD_103 := 9.708
GRADE_PERIOD_120 := 8.333
FLOW_GRADE       := 120
GRADE            ?= $(FLOW_GRADE)
$(if $(GRADE_PERIOD_$(GRADE)),,$(error GRADE is $(GRADE), not one of $(GRADES)))
export CORE_PERIOD_NS := $(GRADE_PERIOD_$(FLOW_GRADE))

.PHONY: all synth floorplan place equivalence check-floorplan picture clean
.PHONY: cts route eco finish gds final latency-cts latency
all: place check-floorplan picture

# ----------------------------------------------------------------------------
#  Sources and kit views
# ----------------------------------------------------------------------------

RTL      ?= rtl/uhuru_pkg.sv $(filter-out rtl/uhuru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc

# The functional constraints source their neighbours
SDC_FILES := $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc))

$(foreach view,$(SRAM_VIEWS),$(if $(shell python3 scripts/sram_liberty.py \
  $(PLATFORM_DIR)/lib/$(view).lib $(SRAM_LIB_DIR)/$(view).lib || echo failed),\
  $(error SRAM view $(view) could not be copied)))

TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the checksum of its inputs, never on their dates,
# because the checkout is laid anew while the build folder is kept.
# $(1) stamp, $(2) files, $(3) name of the variable that holds its settings
define content_stamp
$(STAMPS)/$(1).sum: FORCE
	$$(file >$$@.new,$$($(3)))
	@sha256sum $(2) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(shell mkdir -p $(STAMPS))

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

SYNTH_SETTINGS = $(TOP) $(SLOW_LIBS) $(DONT_USE) $(CORE_PERIOD_NS) $(value synthesize)
$(eval $(call content_stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl,SYNTH_SETTINGS))

$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(RTL),$(FLOW_SDC),$(SYNTH_DIR))

synth: $(NETLIST)

# ----------------------------------------------------------------------------
#  Floorplan and placement
# ----------------------------------------------------------------------------

RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base

FLOORPLAN_SCRIPTS := flow/config.mk flow/stack.tcl flow/floorplan.tcl flow/tracks.tcl \
                     flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                     flow/tapcell.tcl flow/pdn.tcl flow/supply_taps.tcl \
                     flow/check_grid.tcl flow/scan_domain.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/padding.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
       FLOW_SDC=$(abspath $(FLOW_SDC)) CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(LAYOUT_EXE)

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(SDC_FILES),ORFS))
$(eval $(call content_stamp,place,$(PLACE_SCRIPTS),ORFS))

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	        do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	        do-3_5_place_dp do-3_place do-3_place.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
#  Placed views and timing
# ----------------------------------------------------------------------------

PLACED     := $(FLOW_DIR)/placed
PLACED_DEF := $(PLACED)/$(TOP).def

REPORT_SETTINGS = $(SLOW_LIBS) $(CORE_PERIOD_NS) $(value layout_script)
$(eval $(call content_stamp,report,flow/report_place.tcl flow/check_grid.tcl $(SDC_FILES),REPORT_SETTINGS))

$(PLACED_DEF): $(RESULTS)/3_place.odb $(STAMPS)/report.sum
	mkdir -p $(PLACED)
	PLACED_DB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED) FLOW_SDC=$(FLOW_SDC) TOP=$(TOP) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,flow/report_place.tcl,$(PLACED)/report.log)
	sed -n '/^Placed timing/,/cell area/p' $(PLACED)/report.log
	cat $(PLACED)/worst_paths.rpt

place: $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS)

PICTURE_SETTINGS = $(CELL_LEFS)
$(eval $(call content_stamp,picture,flow/picture.tcl,PICTURE_SETTINGS))

$(PLACED)/$(TOP).png: $(PLACED_DEF) $(STAMPS)/picture.sum
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit flow/picture.tcl \
	  > $(PLACED)/picture.log 2>&1 || { tail -20 $(PLACED)/picture.log; exit 1; }

picture: $(PLACED)/$(TOP).png

# ----------------------------------------------------------------------------
#  Equivalence of the placed netlist
# ----------------------------------------------------------------------------

EQ_DIR := $(realpath $(BUILD))/flow/equivalence

EQUIVALENCE_SETTINGS = $(SLOW_LIBS) $(value prove_equivalence)
$(eval $(call content_stamp,equivalence,$(EQUIVALENCE_JOB) $(RTL),EQUIVALENCE_SETTINGS))

$(FLOW_DIR)/equivalence.pass: $(PLACED_DEF) $(STAMPS)/equivalence.sum
	$(call prove_equivalence,$(RTL),$(PLACED)/$(TOP).functional.v,$(SYNTH_DIR)/stages,$(EQ_DIR))
	touch $@

equivalence: $(FLOW_DIR)/equivalence.pass

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

CTS_SCRIPTS := flow/stack.tcl flow/pre_cts.tcl flow/clock_gates.tcl flow/spares.tcl \
               flow/post_cts.tcl flow/sram_advance.tcl flow/clock_offsets.tcl \
               flow/corner_rc.tcl flow/padding.tcl

$(eval $(call content_stamp,cts,$(CTS_SCRIPTS) $(SDC_FILES),ORFS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

ROUTE_SCRIPTS := flow/route_layers.tcl flow/corner_rc.tcl flow/padding.tcl

$(eval $(call content_stamp,route,$(ROUTE_SCRIPTS),ORFS))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

route: $(RESULTS)/5_3_fillcell.odb

# ----------------------------------------------------------------------------
#  ECO on the routed database
# ----------------------------------------------------------------------------

ECO_DIR := $(FLOW_DIR)/eco

ECO_SETTINGS = $(SLOW_LIBS) $(LIBS_fast) $(CORE_PERIOD_NS) $(value layout_script)
$(eval $(call content_stamp,eco,flow/eco.tcl flow/corner_rc.tcl flow/padding.tcl flow/config.mk $(SDC_FILES),ECO_SETTINGS))

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sum
	mkdir -p $(ECO_DIR)
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_REPORTS=$(ECO_DIR) \
	ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(LIBS_fast)" \
	CONSTRAINTS_SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  $(call layout_script,flow/eco.tcl,$(ECO_DIR)/eco.log)
	grep -E '^(before|after|ECO:)' $(ECO_DIR)/eco.log

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb
	cp $< $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

eco: $(RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
#  Finish, fill and GDS
# ----------------------------------------------------------------------------

# Metal fill lives in the database, so that extraction, the final report,
# sign-off and the hand-off parasitics all see it. It is computed from a
# first stream of the routed layout, written into the database, and
# streamed again. Activ has no database layer, so its fill joins the GDS
# alone, which is then written without date stamps.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FILL_DIR       := $(FLOW_DIR)/fill
FILL_JOBS      ?= 8
FILL_SCRIPTS   := flow/clock_wires.tcl flow/fill_import.tcl scripts/fill_shapes.py scripts/fill_merge.py

variant_results = $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/$(1)

# $(1) flow variant, whose 6_1_fill.odb holds the routed layout without fill
define fill_and_stream
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL fill: no Python with klayout (PYTHON_EXE)"; exit 1; }
	rm -rf $(FILL_DIR)/$(1) && mkdir -p $(FILL_DIR)/$(1)/unfilled
	$(ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
	cp $(call variant_results,$(1))/6_final*.spef $(call variant_results,$(1))/6_final.odb \
	  $(call variant_results,$(1))/6_final.gds $(FILL_DIR)/$(1)/unfilled/
	cp $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/$(1)/6_corner_timing.rpt $(FILL_DIR)/$(1)/unfilled/
	FILL_DB=$(call variant_results,$(1))/6_1_fill.odb FILL_CLOCK_WIRES=$(FILL_DIR)/$(1)/clock_wires.txt \
	  $(call layout_script,flow/clock_wires.tcl,$(FILL_DIR)/$(1)/clock_wires.log)
	$(KLAYOUT_PYTHON) scripts/fill_shapes.py --gds $(FILL_DIR)/$(1)/unfilled/6_final.gds --top $(TOP) \
	  --clock-wires $(FILL_DIR)/$(1)/clock_wires.txt --out $(FILL_DIR)/$(1)/fill.gds \
	  --rects $(FILL_DIR)/$(1)/fill_rects.txt --summary $(FILL_DIR)/$(1)/summary.txt \
	  --tile 200 --jobs $(FILL_JOBS) --macro-prefix RM_IHPSG13 > $(FILL_DIR)/$(1)/fill.log 2>&1 \
	  || { tail -5 $(FILL_DIR)/$(1)/fill.log; exit 1; }
	cat $(FILL_DIR)/$(1)/summary.txt
	FILL_DB=$(call variant_results,$(1))/6_1_fill.odb FILL_RECTS=$(FILL_DIR)/$(1)/fill_rects.txt \
	  $(call layout_script,flow/fill_import.tcl,$(FILL_DIR)/$(1)/import.log)
	$(ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
	$(KLAYOUT_PYTHON) scripts/fill_merge.py --gds $(call variant_results,$(1))/6_final.gds \
	  --fill $(FILL_DIR)/$(1)/fill.gds --top $(TOP) --out $(FILL_DIR)/$(1)/$(TOP).gds
	mv $(FILL_DIR)/$(1)/$(TOP).gds $(call variant_results,$(1))/6_final.gds
endef

# The final report writes the database, DEF and netlist before it extracts
# parasitics, so the DEF keeps the router's patches.
$(eval $(call content_stamp,finish,flow/final_timing.tcl flow/corner_rc.tcl $(FILL_SCRIPTS),ORFS))

# The stage's own mark is made last, so that a stage cut short runs again.
$(FILL_DIR)/base.done: $(RESULTS)/5_route.odb $(STAMPS)/finish.sum
	rm -f $@
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(call fill_and_stream,base)
	head -4 $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/base/6_corner_timing.rpt
	touch $@

$(RESULTS)/6_final.def: $(FILL_DIR)/base.done ;
$(RESULTS)/6_final.gds: $(FILL_DIR)/base.done ;
$(RESULTS)/6_final.odb: $(FILL_DIR)/base.done ;

finish: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
#  Final views
# ----------------------------------------------------------------------------

FINAL     := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL)/$(TOP).def

$(FINAL_DEF): $(RESULTS)/6_final.gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.v    $(FINAL)/$(TOP).v
	cp $(RESULTS)/6_final.sdc  $(FINAL)/$(TOP).sdc
	cp $(RESULTS)/6_final.spef $(FINAL)/$(TOP).spef
	cp $(RESULTS)/6_final_slow.spef $(FINAL)/$(TOP)_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(FINAL)/$(TOP)_fast.spef
	cp $(RESULTS)/6_final.gds  $(FINAL)/$(TOP).gds
	cp $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/base/6_corner_timing.rpt $(FINAL)/timing.rpt
	cp $(RESULTS)/6_final.def  $@

$(FINAL)/$(TOP).png: $(FINAL_DEF) $(STAMPS)/picture.sum
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit flow/picture.tcl \
	  > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }

final: $(FINAL_DEF) $(FINAL)/$(TOP).png

# ----------------------------------------------------------------------------
#  Clock insertion delay
# ----------------------------------------------------------------------------

LATENCY := $(FLOW_DIR)/latency

LIBS_slow := $(SLOW_LIBS)
LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

LATENCY_SETTINGS = $(LIBS_slow) $(LIBS_typ) $(LIBS_fast) $(CORE_PERIOD_NS) $(value layout_script)
$(eval $(call content_stamp,latency,flow/clock_latency.tcl $(SDC_FILES),LATENCY_SETTINGS))

# $(1) stage, $(2) corner
define measure_latency
	LATENCY_CORNER=$(2) LATENCY_LIBS="$(LIBS_$(2))" LATENCY_DB=$(RESULTS)/$(1).odb \
	LATENCY_SDC=$(FLOW_SDC) LATENCY_REPORT=$(LATENCY)/$(1)_$(2).rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/clock_latency.tcl,$(LATENCY)/$(1)_$(2).log)
endef

$(LATENCY)/%.rpt: $(RESULTS)/%.odb $(STAMPS)/latency.sum
	mkdir -p $(LATENCY)
	$(call measure_latency,$*,slow)
	$(call measure_latency,$*,typ)
	$(call measure_latency,$*,fast)
	cat $(LATENCY)/$*_slow.rpt $(LATENCY)/$*_typ.rpt $(LATENCY)/$*_fast.rpt > $@
	cat $@

latency-cts: $(LATENCY)/4_cts.rpt
latency: $(LATENCY)/6_final.rpt

# ----------------------------------------------------------------------------
#  Correlation with sign-off
# ----------------------------------------------------------------------------

# The flow's slack at the endpoints of sign-off's reported paths, read as
# the stock final report reads it and per corner. SIGNOFF_TIMING names a
# sign-off run with timing on this same layout.
CORRELATION    := $(FLOW_DIR)/correlation
SIGNOFF_TIMING ?= $(BUILD)/signoff/full_$(FLOW_GRADE)

# $(1) method, and optionally $(2) database, $(3) folder, $(4) name
define endpoint_slack
	SLACK_METHOD=$(1) SLACK_ENDPOINTS=$(or $(3),$(CORRELATION))/endpoints.tsv \
	SLACK_OUT=$(or $(3),$(CORRELATION))/$(or $(4),$(1)).tsv \
	SLACK_SLOW_LIBS="$(LIBS_slow)" SLACK_FAST_LIBS="$(LIBS_fast)" SLACK_DB=$(or $(2),$(RESULTS)/6_final.odb) \
	SLACK_SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  $(call layout_script,flow/endpoint_slack.tcl,$(or $(3),$(CORRELATION))/$(or $(4),$(1)).log)
endef

.PHONY: correlation
correlation: $(FINAL_DEF)
	mkdir -p $(CORRELATION)
	python3 scripts/correlation.py endpoints $(SIGNOFF_TIMING) $(CORRELATION)/endpoints.tsv
	$(call endpoint_slack,stock)
	$(call endpoint_slack,corners)
	python3 scripts/correlation.py table $(CORRELATION)/endpoints.tsv \
	  stock=$(CORRELATION)/stock.tsv corners=$(CORRELATION)/corners.tsv | tee $(CORRELATION)/table.txt

# Timing of the filled layout against the same layout without fill and
# against a reference build (REFERENCE_BUILD, the build folder of another
# commit after make final check-clock, whose clock check REFERENCE_CLOCK
# names, for release 1.2's build checks/final/clock): slack at the worst endpoints of
# sign-off's func reports, each layout extracted from its own database as
# the corners method does, and insertion delay and skew of the clock check.
FILL_TIMING     := $(BUILD)/fill_timing
REFERENCE_BUILD ?=
REFERENCE_CLOCK ?= $(REFERENCE_BUILD)/checks/final_$(FLOW_GRADE)/clock

.PHONY: fill-timing
fill-timing: $(FINAL_DEF)
	@test -n "$(REFERENCE_BUILD)" || { echo "FAIL fill-timing: REFERENCE_BUILD is not set"; exit 1; }
	rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)
	python3 scripts/correlation.py endpoints $(SIGNOFF_TIMING) $(FILL_TIMING)/endpoints.tsv
	$(call endpoint_slack,corners,$(REFERENCE_BUILD)/flow/results/$(PLATFORM)/$(TOP)/base/6_final.odb,$(FILL_TIMING),reference)
	$(call endpoint_slack,corners,$(FILL_DIR)/base/unfilled/6_final.odb,$(FILL_TIMING),unfilled)
	$(call endpoint_slack,corners,$(RESULTS)/6_final.odb,$(FILL_TIMING),filled)
	$(MAKE) --no-print-directory check-clock CHECK_SPEF=$(FILL_DIR)/base/unfilled/6_final.spef \
	  CHECK_SPEF_slow=$(FILL_DIR)/base/unfilled/6_final_slow.spef \
	  CHECK_SPEF_fast=$(FILL_DIR)/base/unfilled/6_final_fast.spef \
	  CHECK_OUT=$(FILL_TIMING)/unfilled > $(FILL_TIMING)/unfilled_clock.log
	$(MAKE) --no-print-directory check-clock CHECK_OUT=$(FILL_TIMING)/filled > $(FILL_TIMING)/filled_clock.log
	python3 scripts/fill_timing.py $(FILL_TIMING)/endpoints.tsv \
	  reference=$(FILL_TIMING)/reference.tsv,$(REFERENCE_CLOCK) \
	  unfilled=$(FILL_TIMING)/unfilled.tsv,$(FILL_TIMING)/unfilled/clock \
	  filled=$(FILL_TIMING)/filled.tsv,$(FILL_TIMING)/filled/clock | tee $(FILL_TIMING)/table.txt

# The layout tool's density fill with the kit's rules, TopMetal2 left out
# and 10 um kept from the outline, on the routed database before fill: a
# trial beside the flow's own fill, which prints the fill area of each
# metal for both. It builds nothing that the flow reads.
DENSITY_TRIAL := $(BUILD)/density_fill_trial

.PHONY: density-fill-trial
density-fill-trial: $(FINAL_DEF)
	rm -rf $(DENSITY_TRIAL) && mkdir -p $(DENSITY_TRIAL)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  del rules["layers"]["TopMetal2"]; \
	  [layer.update(space_to_outline=10.0) for layer in rules["layers"].values()]; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
	  $(PLATFORM_DIR)/fill.json $(DENSITY_TRIAL)/rules.json
	cp $(FILL_DIR)/base/unfilled/6_final.odb $(DENSITY_TRIAL)/trial.odb
	TRIAL_DB=$(DENSITY_TRIAL)/trial.odb TRIAL_RULES=$(DENSITY_TRIAL)/rules.json \
	TRIAL_OWN_RECTS=$(FILL_DIR)/base/fill_rects.txt \
	  $(call layout_script,flow/density_fill_trial.tcl,$(DENSITY_TRIAL)/trial.log)
	grep '^trial:' $(DENSITY_TRIAL)/trial.log | tee $(DENSITY_TRIAL)/summary.txt

# Worst setup and hold slack of every mode at the slow and fast corners, in
# the three layouts of the fill timing, from the SPEFs that it wrote: the
# fill-aware timing of each mode, since sign-off's own extraction does not
# count the fill (runs/r16). It fails when the filled layout misses the
# margins of the specification in any mode. Run after make fill-timing.
FILL_MODES        := func mbist shift
FILL_MODE_TABLE   := $(FILL_TIMING)/modes.tsv
FILL_SETUP_MARGIN ?= 0.2
FILL_HOLD_MARGIN  ?= 0.03

# $(1) layout name, $(2) corner, $(3) mode, $(4) database, $(5) SPEF of the
# corner, $(6) table, $(7) folder of the logs: one session, a line of the table
define mode_slack
MODE_LIBS="$(LIBS_$(2))" MODE_DB=$(4) MODE_SPEF=$(5) \
	MODE_CONSTRAINTS=$(abspath $(dir $(FLOW_SDC))) \
	MODE_NAME=$(3) MODE_CORNER=$(2) MODE_LAYOUT=$(1) MODE_OUT=$(6) \
	  $(call layout_script,flow/mode_slack.tcl,$(7)/mode_$(1)_$(3)_$(2).log)

endef

fill_layout_db = $(if $(filter reference,$(1)),$(REFERENCE_BUILD)/flow/results/$(PLATFORM)/$(TOP)/base/6_final.odb,$(if $(filter unfilled,$(1)),$(FILL_DIR)/base/unfilled/6_final.odb,$(RESULTS)/6_final.odb))

.PHONY: fill-modes
fill-modes: $(FINAL_DEF)
	@for layout in reference unfilled filled; do for corner in slow fast; do \
	  [ -f $(FILL_TIMING)/$${layout}_$${corner}.spef ] \
	    || { echo "FAIL fill-modes: no $(FILL_TIMING)/$${layout}_$${corner}.spef, run make fill-timing"; exit 1; }; \
	done; done
	rm -f $(FILL_MODE_TABLE)
	$(foreach layout,reference unfilled filled,$(foreach corner,slow fast,$(foreach mode,$(FILL_MODES),$(call mode_slack,$(layout),$(corner),$(mode),$(call fill_layout_db,$(layout)),$(FILL_TIMING)/$(layout)_$(corner).spef,$(FILL_MODE_TABLE),$(FILL_TIMING)))))
	python3 scripts/fill_modes.py $(FILL_MODE_TABLE) --layouts reference unfilled filled --period $(GRADE_PERIOD_$(FLOW_GRADE)) \
	  --check filled --setup $(FILL_SETUP_MARGIN) --hold $(FILL_HOLD_MARGIN) > $(FILL_TIMING)/modes.txt; \
	  status=$$?; cat $(FILL_TIMING)/modes.txt; exit $$status

# A picture of the fill: Metal3's wires and fill in an 80 um window of the
# logic, from the final GDS (runs/fill_metal3.png is made by it).
FILL_PICTURE_WINDOW ?= 1400 900 1480 980
FILL_PICTURE_LAYERS ?= Metal3

.PHONY: fill-picture
fill-picture: $(FINAL_DEF)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL fill-picture: no Python with klayout (PYTHON_EXE)"; exit 1; }
	mkdir -p $(FINAL)
	$(KLAYOUT_PYTHON) scripts/fill_picture.py $(FINAL)/$(TOP).gds $(PLATFORM_DIR)/sg13g2.lyp \
	  $(FINAL)/fill_metal3.png $(FILL_PICTURE_WINDOW) $(FILL_PICTURE_LAYERS)

# Compares the final GDS with another build of the same layout, such as a
# release run's. The GDS is written without date stamps, so the two files
# must be equal byte for byte.
REFERENCE_GDS ?=

.PHONY: compare-gds
compare-gds: $(FINAL_DEF)
	@test -n "$(REFERENCE_GDS)" || { echo "FAIL compare-gds: REFERENCE_GDS is not set"; exit 1; }
	@cmp $(FINAL)/$(TOP).gds $(REFERENCE_GDS) \
	  && echo "PASS compare-gds: $(FINAL)/$(TOP).gds equals $(REFERENCE_GDS), $$(stat -c %s $(REFERENCE_GDS)) bytes" \
	  || { echo "FAIL compare-gds: the files differ"; exit 1; }

# The kit's extra DRC rules, run on tiles of the final GDS by its own deck
# (scripts/drc_tiles.py), an own check. It stood in for two extra decks
# that the sign-off command did not finish on the whole die while the rows
# held 1- and 2-site fillers (runs/r10). It reads the final GDS as it is
# and builds nothing; jobs are pinned.
KIT_DRC_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DRC_TILE_JOBS ?= 8

.PHONY: drc-tiles
drc-tiles:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL drc-tiles: no Python with klayout (PYTHON_EXE)"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_tiles.py --gds $(FINAL)/$(TOP).gds --top $(TOP) \
	  --deck $(KIT_DRC_DECKS)/sg13g2_maximal.drc --out $(BUILD)/drc_tiles \
	  --leave-out RM_IHPSG13 --tile 400 --border 30 --jobs $(DRC_TILE_JOBS)

# ----------------------------------------------------------------------------
#  Clean
# ----------------------------------------------------------------------------

# Each part of the build adds its own recipe.
clean::
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
#  Model, cases and sign-off
# ----------------------------------------------------------------------------

# One configuration for each speed grade; GRADE picks the one that the
# bench and early runs take
SIGNOFF_CONFIG_103 := signoff/uhuru_sme.toml
SIGNOFF_CONFIG_120 := signoff/uhuru_sme_120.toml
SIGNOFF_CONFIG     := $(SIGNOFF_CONFIG_$(GRADE))
SIGNOFF_OUT        := $(BUILD)/signoff

.PHONY: cases cases-check bench early signoff ci grade-files grade-files-check

cases:
	python3 tests/gen_cases.py

cases-check:
	python3 model/uhuru_model.py --self-test
	python3 tests/gen_cases.py --check

# The 120 MHz grade's limits and design file, written from the 103 MHz
# ones (scripts/grade_files.py); the check fails on any other difference
grade-files:
	python3 scripts/grade_files.py

grade-files-check:
	python3 scripts/grade_files.py --check

# Testbench on the RTL, with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/bench

# Constraints and taps of every mode on the placed design, at each grade
early: $(PLACED_DEF)
	$(foreach g,$(GRADES),signoff run $(SIGNOFF_CONFIG_$(g)) --early $(PLACED_DEF) \
	  --out $(SIGNOFF_OUT)/early_$(g)$(newline))

# Checks of every landing
ci: cases-check grade-files-check bench place check-floorplan equivalence early

# A release: the layout from synthesis to the filled GDS, sign-off with the
# release bars at each grade in turn, because two runs side by side come
# close to the machine's memory, then the project's own checks of both
# grades and the hand-off views. Every step runs even when one before it
# fails. The closure run adds --record to SIGNOFF_ARGS.
SIGNOFF_ARGS ?= --release

signoff: $(FINAL_DEF) $(FINAL)/$(TOP).png
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(foreach g,$(GRADES),signoff run $(SIGNOFF_CONFIG_$(g)) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full_$(g) \
	  > $(SIGNOFF_OUT)/full_$(g).log 2>&1 || status=1; echo "sign-off at $(g) MHz:"; \
	  cat $(SIGNOFF_OUT)/full_$(g).log; ) \
	$(MAKE) --no-print-directory check-grades || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; exit $$status

clean::
	rm -rf $(SIGNOFF_OUT)

# The kit's main and extra DRC rules and its density rules on the final
# GDS, in sign-off (signoff/uhuru_sme_decks.toml). The release run leaves
# the extra rules out, as for any block over 10,000 cells, and checks no
# density; this run took 47 minutes on the filled layout (runs/r16,
# section 4).
.PHONY: signoff-decks
signoff-decks: $(FINAL_DEF)
	signoff run signoff/uhuru_sme_decks.toml --only drc --out $(SIGNOFF_OUT)/decks

# ----------------------------------------------------------------------------
#  Own checks and hand-off views
# ----------------------------------------------------------------------------

include checks.mk
include handoff.mk
