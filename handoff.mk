# ============================================================================
#  handoff.mk   views of the routed block for chip integration
# ============================================================================

include tools/handoff_tools.mk

# The views take the build folders and constraints that the Makefile sets
# up, so this file is included after them.
ifeq ($(SDC_FILES),)
$(error handoff.mk is included before the Makefile sets SDC_FILES)
endif

.PHONY: handoff

HANDOFF       := $(BUILD)/handoff
HANDOFF_WORK  := $(BUILD)/handoff_work
HANDOFF_STAMP := $(HANDOFF_WORK)/stamps
HANDOFF_PORTS := $(HANDOFF_WORK)/ports

# The views are of the main flow's final layout and the RTL of this
# checkout, release 2.2.
HANDOFF_DESIGN  := final
HANDOFF_FINAL   := $(FLOW_DIR)/final
HANDOFF_RTL      = $(RTL)
HANDOFF_STAGES   = $(SYNTH_DIR)/stages
HANDOFF_RELEASE := release 2.2, the main flow's layout

HANDOFF_DEF     := $(HANDOFF_FINAL)/$(TOP).def
HANDOFF_CORNERS := slow typ fast

HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The rules hold one nominal model. The slow and fast corners take its
# capacitance times 1.12 and 0.88, the spread that sign-off assumes.
HANDOFF_C_UNIT_slow := 1.12
HANDOFF_C_UNIT_typ  := 1
HANDOFF_C_UNIT_fast := 0.88

# ----------------------------------------------------------------------------
#  Speed grades
# ----------------------------------------------------------------------------

# The chip gets one layout and, for each grade of clk, a set of constraints
# with the grade's period fixed and the power and tap figures of that
# grade's own checks. The timing models are written once, with the
# constraints of the grade that the layout is closed at. Their arcs are
# path delays and checks, which the period does not enter, and the model
# check times them against the flat block at every grade.
HANDOFF_GRADES      := $(GRADES)
HANDOFF_MODEL_GRADE := $(FLOW_GRADE)

# The views that read constraints are made without CORE_PERIOD_NS, as the
# chip reads them, so a set that still needs it stops the view.
HANDOFF_NO_GRADE := env -u CORE_PERIOD_NS

handoff_checks  = $(BUILD)/checks/$(HANDOFF_DESIGN)_$(1)
handoff_summary = $(call handoff_checks,$(1))/power/summary.csv
handoff_ir      = $(call handoff_checks,$(1))/ir

HANDOFF_LEF       := $(HANDOFF)/$(TOP).lef
HANDOFF_NETLIST   := $(HANDOFF)/$(TOP).v
HANDOFF_SPEFS     := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).spef)
HANDOFF_LIBS      := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).lib)
HANDOFF_SDC_NAMES := $(notdir $(SDC_FILES))
HANDOFF_SDCS      := $(foreach g,$(HANDOFF_GRADES),$(addprefix $(HANDOFF)/sdc/$(g)/,$(HANDOFF_SDC_NAMES)))
HANDOFF_FIGURES   := $(foreach g,$(HANDOFF_GRADES),$(HANDOFF)/power_$(g).csv $(HANDOFF)/taps_$(g).csv)
HANDOFF_REPORT    := $(HANDOFF)/model_check.rpt

HANDOFF_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)

ifeq ($(filter grade.sdc,$(HANDOFF_SDC_NAMES)),)
$(error handoff.mk: the constraints hold no grade.sdc to fix the period in)
endif

$(shell mkdir -p $(HANDOFF_STAMP))

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# As content_stamp in the Makefile, in the hand-off's own folder. A missing
# input stops the stage, and the flow is never asked to build it.
# $(1) stamp, $(2) files, $(3) name of the variable that holds its settings
define handoff_stamp
$(HANDOFF_STAMP)/$(1).sum: FORCE
	@for file in $(2); do [ -f "$$$$file" ] || { echo "missing input $$$$file"; exit 1; }; done
	$$(file >$$@.new,$$($(3)))
	@sha256sum $(2) /dev/null >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1): inputs changed"; fi
endef

# A view that is rebuilt takes the manifest away until the checks pass again
define open_handoff
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/MANIFEST
endef

HANDOFF_VIEW_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(value view_script) $(HANDOFF_STOP_MESSAGES)

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

HANDOFF_EXTRACT_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(HANDOFF_RC_RULES) \
                           $(foreach c,$(HANDOFF_CORNERS),$(c)=$(HANDOFF_C_UNIT_$(c)))
$(eval $(call handoff_stamp,extract,$(HANDOFF_DEF) $(HANDOFF_RC_RULES) flow/handoff_extract.tcl,HANDOFF_EXTRACT_SETTINGS))

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMP)/extract.sum
	$(open_handoff)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SPEF=$(HANDOFF_WORK)/nominal.spef \
	  $(call view_script,flow/handoff_extract.tcl,$(HANDOFF_WORK)/extract.log)
	@grep -qx '\*C_UNIT 1 PF' $(HANDOFF_WORK)/nominal.spef \
	  || { echo "nominal.spef: capacitance unit is not 1 PF"; exit 1; }
	@fill=$$(sed -n 's/^Fill: \([0-9]*\) shapes$$/\1/p' $(HANDOFF_WORK)/extract.log); \
	  [ -n "$$fill" ] && [ "$$fill" -gt 0 ] || { echo "extract.log: the layout holds no fill"; exit 1; }; \
	  $(foreach c,$(HANDOFF_CORNERS),sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_C_UNIT_$(c)) PF/' \
	    -e "0,/^\*DESIGN /s||// Extracted with the layout's metal fill, $$fill shapes\n&|" \
	    $(HANDOFF_WORK)/nominal.spef > $(HANDOFF)/$(TOP)_$(c).spef;)

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------

$(eval $(call handoff_stamp,abstract,$(HANDOFF_DEF) flow/handoff_abstract.tcl,HANDOFF_VIEW_SETTINGS))

$(HANDOFF_LEF): $(HANDOFF_STAMP)/abstract.sum
	$(open_handoff)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEF=$@ \
	  $(call view_script,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	grep '^TopMetal2 taps' $(HANDOFF_WORK)/abstract.log

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

# Written from the final DEF, as sign-off's timing netlist is
HANDOFF_FUNCTIONAL := $(HANDOFF_WORK)/$(TOP).functional.v

$(eval $(call handoff_stamp,netlist,$(HANDOFF_DEF) flow/handoff_netlist.tcl,HANDOFF_VIEW_SETTINGS))

$(HANDOFF_NETLIST) $(HANDOFF_FUNCTIONAL) &: $(HANDOFF_STAMP)/netlist.sum
	$(open_handoff)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_FUNCTIONAL=$(HANDOFF_FUNCTIONAL) \
	  $(call view_script,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log)
	grep '^left out' $(HANDOFF_WORK)/netlist.log

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

# Each grade gets the constraints of every mode unchanged, but for a
# grade.sdc that sets the grade's period and a ports.sdc in which the
# sign-off procedure's port budgets are written out. The models are written
# from a copy of the model grade's set without driving cells.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/sdc/$(notdir $(FLOW_SDC))
HANDOFF_PORT_SDC  := $(filter %/ports.sdc,$(SDC_FILES))
HANDOFF_ARRIVAL   := $(HANDOFF_WORK)/arrival

ifeq ($(HANDOFF_PORT_SDC),)
$(error handoff.mk: the constraints hold no ports.sdc with the port budgets)
endif

# The procedure picks the register nearest the mean clock arrival of the
# corners that the session has loaded, and the nearest one differs from
# corner to corner. Each corner therefore has a set of its own, in a
# folder of the grade, with its register as the budgets' reference pin.
# That set is for a reading of the netlist with the corner's SPEF. The
# grade's own set counts the budgets from the ideal clock edges, as the
# procedure does where it sees no register. It goes with the timing models,
# whose arcs hold the clock tree.
HANDOFF_CORNER_SDCS := $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),\
                         $(addprefix $(HANDOFF)/sdc/$(g)/$(c)/,$(HANDOFF_SDC_NAMES))))
HANDOFF_SDCS        += $(HANDOFF_CORNER_SDCS)
HANDOFF_ARRIVALS    := $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ARRIVAL)/$(g)/$(c).csv))

# ----------------------------------------------------------------------------
#  Reference registers
# ----------------------------------------------------------------------------

# The routed block with one corner's SPEF and the flow's constraints at
# the grade's period, as sign-off reads them
HANDOFF_ARRIVAL_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c))) \
                           $(foreach g,$(HANDOFF_GRADES),$(g)=$(GRADE_PERIOD_$(g)))
$(eval $(call handoff_stamp,arrival,$(HANDOFF_DEF) $(SDC_FILES) scripts/port_arrival.tcl flow/annotation.tcl,HANDOFF_ARRIVAL_SETTINGS))

# $(1) grade
define handoff_grade_arrival
$(HANDOFF_ARRIVAL)/$(1)/%.csv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_STAMP)/arrival.sum
	$$(if $$(LIBS_$$*),,$$(error no Liberty files for corner $$*))
	mkdir -p $$(@D)
	ARRIVAL_LIBS="$$(LIBS_$$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" ARRIVAL_DEF=$(HANDOFF_DEF) \
	ARRIVAL_SPEF=$$< ARRIVAL_SDC=$(abspath $(FLOW_SDC)) ARRIVAL_CSV=$$@.new CORE_PERIOD_NS=$(GRADE_PERIOD_$(1)) \
	  $$(call view_script,scripts/port_arrival.tcl,$$(@D)/$$*.log)
	mv $$@.new $$@
	grep '^reference' $$(@D)/$$*.log
endef

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_grade_arrival,$(g))))

# ----------------------------------------------------------------------------
#  Constraint sets
# ----------------------------------------------------------------------------

# $(1) grade
define handoff_grade_sdc
	mkdir -p $(HANDOFF)/sdc/$(1)
	cp $(filter-out $(HANDOFF_PORT_SDC),$(SDC_FILES)) $(HANDOFF)/sdc/$(1)/
	{ head -1 $(filter %/grade.sdc,$(SDC_FILES)); \
	  echo "#  grade.sdc   core clock period of the $(1) MHz grade"; \
	  head -1 $(filter %/grade.sdc,$(SDC_FILES)); \
	  echo; \
	  echo "# The block's own constraints read the period from CORE_PERIOD_NS. In the"; \
	  echo "# hand-off each grade has a set of its own, with the period fixed here."; \
	  echo "set core_period $(GRADE_PERIOD_$(1))"; } > $(HANDOFF)/sdc/$(1)/grade.sdc
	python3 scripts/resolve_port_arrival.py --sdc $(HANDOFF_PORT_SDC) --out $(HANDOFF)/sdc/$(1)/ports.sdc
	$(foreach c,$(HANDOFF_CORNERS),mkdir -p $(HANDOFF)/sdc/$(1)/$(c)
	cp $(addprefix $(HANDOFF)/sdc/$(1)/,$(filter-out ports.sdc,$(HANDOFF_SDC_NAMES))) $(HANDOFF)/sdc/$(1)/$(c)/
	python3 scripts/resolve_port_arrival.py --sdc $(HANDOFF_PORT_SDC) --arrival $(HANDOFF_ARRIVAL)/$(1)/$(c).csv \
	  --corner $(c) --out $(HANDOFF)/sdc/$(1)/$(c)/ports.sdc
	)

endef

HANDOFF_SDC_SETTINGS = $(SDC_FILES) $(foreach g,$(HANDOFF_GRADES),$(g)=$(GRADE_PERIOD_$(g))) \
                       $(HANDOFF_MODEL_GRADE) $(HANDOFF_CORNERS) $(value handoff_grade_sdc)
$(eval $(call handoff_stamp,constraints,$(SDC_FILES) scripts/resolve_port_arrival.py,HANDOFF_SDC_SETTINGS))

$(HANDOFF_MODEL_SDC) $(HANDOFF_SDCS) &: $(HANDOFF_ARRIVALS) $(HANDOFF_STAMP)/constraints.sum
	$(open_handoff)
	rm -rf $(HANDOFF_WORK)/sdc $(HANDOFF)/sdc
	$(foreach g,$(HANDOFF_GRADES),$(call handoff_grade_sdc,$(g)))
	mkdir -p $(HANDOFF_WORK)/sdc
	$(foreach f,$(HANDOFF_SDC_NAMES),sed '/^[[:space:]]*set_driving_cell/d' \
	  $(HANDOFF)/sdc/$(HANDOFF_MODEL_GRADE)/$(f) > $(HANDOFF_WORK)/sdc/$(f);)
	@if grep -n 'set_driving_cell' $(HANDOFF_WORK)/sdc/*.sdc; then \
	  echo "a driving cell is left in the model constraints"; exit 1; fi
	@if grep -rn 'env(CORE_PERIOD_NS)' $(HANDOFF)/sdc $(HANDOFF_WORK)/sdc; then \
	  echo "the hand-off constraints read the period from the environment"; exit 1; fi
	@python3 scripts/check_sdc_sources.py $(HANDOFF_SDCS) $(HANDOFF_WORK)/sdc/*.sdc > /dev/null \
	  || { python3 scripts/check_sdc_sources.py $(HANDOFF_SDCS) $(HANDOFF_WORK)/sdc/*.sdc; exit 1; }

# ----------------------------------------------------------------------------
#  Constraints against the flow's
# ----------------------------------------------------------------------------

# No set may source a file outside its folder, nor name the sign-off procedure
$(HANDOFF_WORK)/sdc_sources.log: $(HANDOFF_SDCS) scripts/check_sdc_sources.py
	$(call handoff_check,$@,python3 scripts/check_sdc_sources.py $(HANDOFF_SDCS))

# The routed block is timed flat at each grade and corner, once with the
# flow's constraints and the procedure and once with the corner's hand-off
# set, which is read without CORE_PERIOD_NS
HANDOFF_SLACK_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c))) $(HANDOFF_NO_GRADE)
$(eval $(call handoff_stamp,slack,$(HANDOFF_DEF) $(SDC_FILES) scripts/port_timing.tcl flow/annotation.tcl,HANDOFF_SLACK_SETTINGS))

# $(1) grade
define handoff_grade_slack
$(HANDOFF_PORTS)/$(1)/flow_%.csv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_STAMP)/slack.sum
	mkdir -p $$(@D)
	PORT_LIBS="$$(LIBS_$$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PORT_DEF=$(HANDOFF_DEF) \
	PORT_SPEF=$$< PORT_SDC=$(abspath $(FLOW_SDC)) PORT_CSV=$$@ CORE_PERIOD_NS=$(GRADE_PERIOD_$(1)) \
	  $$(call view_script,scripts/port_timing.tcl,$$(@D)/flow_$$*.log)

$(HANDOFF_PORTS)/$(1)/handoff_%.csv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_SDCS) $(HANDOFF_STAMP)/slack.sum
	mkdir -p $$(@D)
	PORT_LIBS="$$(LIBS_$$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PORT_DEF=$(HANDOFF_DEF) \
	PORT_SPEF=$$< PORT_SDC=$(abspath $(HANDOFF)/sdc/$(1)/$$*/$(notdir $(FLOW_SDC))) PORT_CSV=$$@ \
	  $(HANDOFF_NO_GRADE) $$(call view_script,scripts/port_timing.tcl,$$(@D)/handoff_$$*.log)
endef

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_grade_slack,$(g))))

HANDOFF_SLACK_CSVS = $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),\
                       $(HANDOFF_PORTS)/$(g)/flow_$(c).csv $(HANDOFF_PORTS)/$(g)/handoff_$(c).csv))

$(HANDOFF_WORK)/port_slack.log: $(HANDOFF_SLACK_CSVS) $(HANDOFF_WORK)/sdc_sources.log scripts/check_port_slack.py
	$(call handoff_check,$@,python3 scripts/check_port_slack.py \
	  $(foreach g,$(HANDOFF_GRADES),--period $(g)=$(GRADE_PERIOD_$(g))) \
	  $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),\
	    --corner $(g)/$(c)=$(HANDOFF_PORTS)/$(g)/flow_$(c).csv,$(HANDOFF_PORTS)/$(g)/handoff_$(c).csv)))

# ----------------------------------------------------------------------------
#  Timing models
# ----------------------------------------------------------------------------

HANDOFF_MODEL_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c))) \
                         $(HANDOFF_MODEL_GRADE) $(HANDOFF_NO_GRADE)
$(eval $(call handoff_stamp,model,$(HANDOFF_DEF) flow/handoff_model.tcl flow/annotation.tcl,HANDOFF_MODEL_SETTINGS))

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_STAMP)/model.sum
	$(if $(LIBS_$*),,$(error no Liberty files for corner $*))
	$(open_handoff)
	HANDOFF_LIBS="$(LIBS_$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_CELL=$(TOP) HANDOFF_LIB=$(abspath $(HANDOFF_WORK))/$(TOP)_$*.lib \
	  $(HANDOFF_NO_GRADE) $(call view_script,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)
	grep '^bounded input' $(HANDOFF_WORK)/model_$*.log
	mv $(HANDOFF_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
#  Spare map
# ----------------------------------------------------------------------------

HANDOFF_SPARES := $(HANDOFF)/spares.csv
HANDOFF_SPARE_SETTINGS = $(CELL_LEFS) $(SPARE_MAX_DISTANCE) $(SPARE_AREA_SHARE) $(SPARE_GATES)
$(eval $(call handoff_stamp,spares,$(HANDOFF_DEF) scripts/check_spares.py,HANDOFF_SPARE_SETTINGS))

$(HANDOFF_SPARES): $(HANDOFF_STAMP)/spares.sum
	$(open_handoff)
	python3 scripts/check_spares.py --def $(HANDOFF_DEF) --lef $(CELL_LEFS) --map $@ \
	  --max-distance $(SPARE_MAX_DISTANCE) --area-share $(SPARE_AREA_SHARE) --gates $(SPARE_GATES) \
	  > $(HANDOFF_WORK)/spares.log || { cat $(HANDOFF_WORK)/spares.log; rm -f $@; exit 1; }
	tail -2 $(HANDOFF_WORK)/spares.log

# ----------------------------------------------------------------------------
#  Layout and power figures
# ----------------------------------------------------------------------------

HANDOFF_GDS_SETTINGS = $(HANDOFF)/$(TOP).gds
$(eval $(call handoff_stamp,gds,$(HANDOFF_FINAL)/$(TOP).gds,HANDOFF_GDS_SETTINGS))

$(HANDOFF)/$(TOP).gds: $(HANDOFF_STAMP)/gds.sum
	$(open_handoff)
	cp $(HANDOFF_FINAL)/$(TOP).gds $@

# SRAM power at the datasheets' typical figures, from Uhuru-SME
# Specification, section 9.2 (uW/MHz and banks busy at full load), at the
# clock of each grade
HANDOFF_SRAM_DATASHEET := RM_IHPSG13_1P_512x64_c2_bm_bist=91.4:8 \
                          RM_IHPSG13_1P_1024x64_c2_bm_bist=118.1:2 \
                          RM_IHPSG13_1P_256x48_c2_bm_bist=55.1:0
HANDOFF_CLOCK_MHZ_103  := 103
HANDOFF_CLOCK_MHZ_120  := 120

$(foreach g,$(HANDOFF_GRADES),$(if $(HANDOFF_CLOCK_MHZ_$(g)),,$(error handoff.mk: no HANDOFF_CLOCK_MHZ_$(g))))

# The power and IR checks of each grade keep the checksums of the layout
# that they read, so figures of an older layout stop here.
# $(1) grade
handoff_checked_layout = $(call handoff_checks,$(1))/inputs.sum
handoff_figure_inputs  = $(call handoff_summary,$(1)) $(call handoff_ir,$(1))/taps.csv \
                         $(call handoff_ir,$(1))/VDD.voltage.csv $(call handoff_ir,$(1))/VSS.voltage.csv \
                         $(call handoff_ir,$(1))/power.json.info scripts/handoff_power.py \
                         $(call handoff_checked_layout,$(1)) $(HANDOFF_DEF) $(HANDOFF_FINAL)/$(TOP).v

$(foreach g,$(HANDOFF_GRADES),$(eval HANDOFF_FIGURE_SETTINGS_$(g) = \
  $(HANDOFF_SRAM_DATASHEET) $(HANDOFF_CLOCK_MHZ_$(g)) $(GRADE_PERIOD_$(g))))
$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_stamp,figures_$(g),$(call handoff_figure_inputs,$(g)),HANDOFF_FIGURE_SETTINGS_$(g))))

# $(1) grade
define handoff_grade_figures
$(HANDOFF)/power_$(1).csv $(HANDOFF)/taps_$(1).csv &: $(HANDOFF_STAMP)/figures_$(1).sum
	$$(open_handoff)
	@sha256sum --quiet -c $(call handoff_checked_layout,$(1)) \
	  || { echo "power and IR figures at $(1) MHz are of another layout: run make check-power check-ir GRADE=$(1)"; exit 1; }
	python3 scripts/handoff_power.py --summary $(call handoff_summary,$(1)) --taps $(call handoff_ir,$(1))/taps.csv \
	  --ir $(call handoff_ir,$(1)) $(addprefix --sram ,$(HANDOFF_SRAM_DATASHEET)) \
	  --mhz $(HANDOFF_CLOCK_MHZ_$(1)) --period $(GRADE_PERIOD_$(1)) \
	  --power-csv $(HANDOFF)/power_$(1).csv --taps-csv $(HANDOFF)/taps_$(1).csv
endef

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_grade_figures,$(g))))

# ============================================================================
#  Checks
# ============================================================================

# Each check takes the manifest away, leaves its short output in a log and
# stops make on a failure, with that output shown.
# $(1) log, $(2) command
define handoff_check
	rm -f $(1) $(HANDOFF)/MANIFEST
	$(2) > $(1).new || { cat $(1).new; exit 1; }
	mv $(1).new $(1)
	cat $(1)
endef

# ----------------------------------------------------------------------------
#  Abstract and Liberty pins
# ----------------------------------------------------------------------------

HANDOFF_CHECK_SETTINGS = $(HANDOFF_CORNERS) $(HANDOFF_CHECK_LEFS)
$(eval $(call handoff_stamp,check,scripts/check_handoff.py scripts/netlist.py flow/config.mk,HANDOFF_CHECK_SETTINGS))

$(HANDOFF_WORK)/check.log: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_STAMP)/check.sum
	$(call handoff_check,$@,python3 scripts/check_handoff.py --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) \
	  --def $(HANDOFF_DEF) --config flow/config.mk --top $(TOP) --clock clk --clock tck \
	  --cell-lef $(HANDOFF_CHECK_LEFS) \
	  $(foreach c,$(HANDOFF_CORNERS),--lib $(c)=$(HANDOFF)/$(TOP)_$(c).lib))

# ----------------------------------------------------------------------------
#  Models against the flat block
# ----------------------------------------------------------------------------

# Each corner's model is timed in a stand-in top and the routed block flat,
# both with the functional constraints of each grade as the hand-off gives
# them, so the one set of models is held to the block at every grade.
HANDOFF_PORT_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(value top_script) $(HANDOFF_TOP_MESSAGES) \
                        $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c))) $(HANDOFF_NO_GRADE)
$(eval $(call handoff_stamp,ports,scripts/port_timing.tcl flow/annotation.tcl,HANDOFF_PORT_SETTINGS))

# $(1) grade
define handoff_grade_ports
$(HANDOFF_PORTS)/$(1)/flat_%.csv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_SDCS) $(HANDOFF_STAMP)/ports.sum
	mkdir -p $$(@D)
	PORT_LIBS="$$(LIBS_$$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PORT_DEF=$(HANDOFF_DEF) \
	PORT_SPEF=$$< PORT_SDC=$(abspath $(HANDOFF)/sdc/$(1)/$(notdir $(FLOW_SDC))) PORT_CSV=$$@ \
	  $(HANDOFF_NO_GRADE) $$(call view_script,scripts/port_timing.tcl,$$(@D)/flat_$$*.log)

$(HANDOFF_PORTS)/$(1)/model_%.csv: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(HANDOFF_STAMP)/ports.sum
	mkdir -p $$(@D)
	PORT_LIBS="$$(LIBS_$$*)" PORT_MODEL=$$< PORT_NETLIST=$(HANDOFF_NETLIST) PORT_CELL=$(TOP) \
	PORT_TOP=$$(@D)/top_$$*.v PORT_SDC=$(abspath $(HANDOFF)/sdc/$(1)/$(notdir $(FLOW_SDC))) PORT_CSV=$$@ \
	  $(HANDOFF_NO_GRADE) $$(call top_script,scripts/port_timing.tcl,$$(@D)/model_$$*.log)
endef

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_grade_ports,$(g))))

HANDOFF_PORT_CSVS = $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),\
                      $(HANDOFF_PORTS)/$(g)/flat_$(c).csv $(HANDOFF_PORTS)/$(g)/model_$(c).csv))

$(HANDOFF_REPORT): $(HANDOFF_PORT_CSVS) scripts/check_models.py
	$(open_handoff)
	$(call handoff_check,$@,python3 scripts/check_models.py --constraints $(notdir $(FLOW_SDC)) \
	  --model-grade $(HANDOFF_MODEL_GRADE) $(foreach g,$(HANDOFF_GRADES),--period $(g)=$(GRADE_PERIOD_$(g))) \
	  $(foreach g,$(HANDOFF_GRADES),$(foreach c,$(HANDOFF_CORNERS),\
	    --corner $(g)/$(c)=$(HANDOFF_PORTS)/$(g)/flat_$(c).csv,$(HANDOFF_PORTS)/$(g)/model_$(c).csv)))

# ----------------------------------------------------------------------------
#  Netlist, equivalence and parasitics
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link, as for the placed
# netlist
HANDOFF_EQ_DIR := $(realpath $(BUILD))/handoff_work/equivalence

HANDOFF_EQUIVALENCE_SETTINGS = $(SLOW_LIBS) $(value prove_equivalence) $(value prove_handoff_equivalence)
$(eval $(call handoff_stamp,equivalence,$(EQUIVALENCE_JOB) $(HANDOFF_RTL),HANDOFF_EQUIVALENCE_SETTINGS))

$(HANDOFF_WORK)/equivalence.log: $(HANDOFF_FUNCTIONAL) $(HANDOFF_STAMP)/equivalence.sum
	rm -f $@
	$(call prove_handoff_equivalence,$(HANDOFF_FUNCTIONAL),$(HANDOFF_EQ_DIR),$@.new)
	mv $@.new $@

$(eval $(call handoff_stamp,netlist_check,scripts/check_netlist.py scripts/netlist.py $(HANDOFF_FINAL)/$(TOP).v,HANDOFF_CHECK_SETTINGS))

$(HANDOFF_WORK)/netlist_check.log: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_WORK)/equivalence.log \
                                   $(HANDOFF_STAMP)/netlist_check.sum
	$(call handoff_check,$@,python3 scripts/check_netlist.py --netlist $(HANDOFF_NETLIST) \
	  --against flow=$(HANDOFF_FINAL)/$(TOP).v --lef $(HANDOFF_CHECK_LEFS) \
	  $(foreach c,$(HANDOFF_CORNERS),--spef $(c)=$(HANDOFF)/$(TOP)_$(c).spef))

# ----------------------------------------------------------------------------
#  Power and taps
# ----------------------------------------------------------------------------

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_stamp,figures_check_$(g),scripts/check_power_figures.py \
  $(call handoff_summary,$(g)) $(call handoff_ir,$(g))/taps.csv,HANDOFF_FIGURE_SETTINGS_$(g))))

# $(1) grade
define handoff_grade_figures_check
$(HANDOFF_WORK)/figures_check_$(1).log: $(HANDOFF)/power_$(1).csv $(HANDOFF)/taps_$(1).csv $(HANDOFF_LEF) \
                                        $(HANDOFF_STAMP)/figures_check_$(1).sum
	$$(call handoff_check,$$@,python3 scripts/check_power_figures.py --power $(HANDOFF)/power_$(1).csv \
	  --taps $(HANDOFF)/taps_$(1).csv --lef $(HANDOFF_LEF) --summary $(call handoff_summary,$(1)) \
	  --source-taps $(call handoff_ir,$(1))/taps.csv $(addprefix --sram ,$(HANDOFF_SRAM_DATASHEET)) \
	  --mhz $(HANDOFF_CLOCK_MHZ_$(1)) --period $(GRADE_PERIOD_$(1)))
endef

$(foreach g,$(HANDOFF_GRADES),$(eval $(call handoff_grade_figures_check,$(g))))

# ----------------------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------------------

HANDOFF_CHECKS := $(HANDOFF_WORK)/check.log $(HANDOFF_REPORT) $(HANDOFF_WORK)/netlist_check.log \
                  $(foreach g,$(HANDOFF_GRADES),$(HANDOFF_WORK)/figures_check_$(g).log) \
                  $(HANDOFF_WORK)/sdc_sources.log $(HANDOFF_WORK)/port_slack.log

HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
                 $(HANDOFF_SDCS) $(HANDOFF_SPARES) $(HANDOFF_FIGURES) $(HANDOFF_REPORT)

HANDOFF_COMMIT = $(shell git rev-parse HEAD) \
                 $(if $(shell git --no-optional-locks status --porcelain --untracked-files=no),with uncommitted changes)
$(eval $(call handoff_stamp,commit,,HANDOFF_COMMIT))

# The manifest is written last, so that it stands only beside views that
# passed every check. A file in the folder that is no view of this
# hand-off, such as one of an earlier layout or grade, stops it.
$(HANDOFF)/MANIFEST: $(HANDOFF_CHECKS) $(HANDOFF_FILES) $(HANDOFF_STAMP)/commit.sum
	@printf '%s\n' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) | sort > $(HANDOFF_WORK)/views
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -name '*.new' | sed 's|^\./||' | sort \
	  | comm -23 - $(abspath $(HANDOFF_WORK))/views > $(abspath $(HANDOFF_WORK))/strays
	@if [ -s $(HANDOFF_WORK)/strays ]; then cat $(HANDOFF_WORK)/strays; \
	  echo "$(HANDOFF) holds the files above, which are no view of this hand-off: remove them"; exit 1; fi
	{ echo "$(TOP) hand-off views"; \
	  echo "commit $(strip $(HANDOFF_COMMIT))"; \
	  echo "layout: $(HANDOFF_RELEASE)"; \
	  $(foreach g,$(HANDOFF_GRADES),echo "grade $(g) MHz: clk period $(GRADE_PERIOD_$(g)) ns," \
	    "constraints sdc/$(g)/ with the timing models and sdc/$(g)/CORNER/ with the netlist and that corner's SPEF," \
	    "figures power_$(g).csv and taps_$(g).csv";) \
	  echo "timing models: one set for every grade, written with the $(HANDOFF_MODEL_GRADE) MHz constraints"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $$(cat $(abspath $(HANDOFF_WORK))/views); } > $@.new
	mv $@.new $@
	cat $@

handoff: $(HANDOFF)/MANIFEST

clean::
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
