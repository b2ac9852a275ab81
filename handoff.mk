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

HANDOFF_FINAL   := $(FLOW_DIR)/final
HANDOFF_DEF     := $(HANDOFF_FINAL)/$(TOP).def
HANDOFF_CORNERS := slow typ fast
HANDOFF_POWER   := $(BUILD)/checks/final/power/summary.csv
HANDOFF_IR      := $(BUILD)/checks/final/ir
HANDOFF_TAPS    := $(HANDOFF_IR)/taps.csv

HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The rules hold one nominal model. The slow and fast corners take its
# capacitance times 1.12 and 0.88, the spread that sign-off assumes.
HANDOFF_C_UNIT_slow := 1.12
HANDOFF_C_UNIT_typ  := 1
HANDOFF_C_UNIT_fast := 0.88

HANDOFF_LEF     := $(HANDOFF)/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF)/$(TOP).v
HANDOFF_SPEFS   := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).spef)
HANDOFF_LIBS    := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).lib)
HANDOFF_SDCS    := $(addprefix $(HANDOFF)/sdc/,$(notdir $(SDC_FILES)))
HANDOFF_FIGURES := $(HANDOFF)/power.csv $(HANDOFF)/taps.csv
HANDOFF_REPORT  := $(HANDOFF)/model_check.rpt

HANDOFF_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)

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

# The models are written from a copy of the constraints without driving
# cells, and the hand-off gets the constraints of every mode unchanged.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/sdc/$(notdir $(FLOW_SDC))

HANDOFF_SDC_SETTINGS = $(SDC_FILES)
$(eval $(call handoff_stamp,constraints,$(SDC_FILES),HANDOFF_SDC_SETTINGS))

$(HANDOFF_MODEL_SDC) $(HANDOFF_SDCS) &: $(HANDOFF_STAMP)/constraints.sum
	$(open_handoff)
	rm -rf $(HANDOFF_WORK)/sdc $(HANDOFF)/sdc
	mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF)/sdc
	cp $(SDC_FILES) $(HANDOFF)/sdc/
	$(foreach f,$(SDC_FILES),sed '/^[[:space:]]*set_driving_cell/d' $(f) > $(HANDOFF_WORK)/sdc/$(notdir $(f));)
	@if grep -n 'set_driving_cell' $(HANDOFF_WORK)/sdc/*.sdc; then \
	  echo "a driving cell is left in the model constraints"; exit 1; fi

# ----------------------------------------------------------------------------
#  Timing models
# ----------------------------------------------------------------------------

HANDOFF_MODEL_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c)))
$(eval $(call handoff_stamp,model,$(HANDOFF_DEF) flow/handoff_model.tcl flow/annotation.tcl,HANDOFF_MODEL_SETTINGS))

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_STAMP)/model.sum
	$(if $(LIBS_$*),,$(error no Liberty files for corner $*))
	$(open_handoff)
	HANDOFF_LIBS="$(LIBS_$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_CELL=$(TOP) HANDOFF_LIB=$(abspath $(HANDOFF_WORK))/$(TOP)_$*.lib \
	  $(call view_script,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)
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
# Specification, section 9.2 (uW/MHz and banks busy at full load)
HANDOFF_SRAM_DATASHEET := RM_IHPSG13_1P_512x64_c2_bm_bist=91.4:8 \
                          RM_IHPSG13_1P_1024x64_c2_bm_bist=118.1:2 \
                          RM_IHPSG13_1P_256x48_c2_bm_bist=55.1:0
HANDOFF_CLOCK_MHZ      := 103

# The power and IR checks keep the checksums of the layout that they read,
# so figures of an older layout stop here.
HANDOFF_CHECKED_LAYOUT := $(BUILD)/checks/final/inputs.sum

HANDOFF_FIGURE_SETTINGS = $(HANDOFF_SRAM_DATASHEET) $(HANDOFF_CLOCK_MHZ)
HANDOFF_FIGURE_INPUTS   = $(HANDOFF_POWER) $(HANDOFF_TAPS) $(HANDOFF_IR)/VDD.voltage.csv \
                          $(HANDOFF_IR)/VSS.voltage.csv scripts/handoff_power.py $(HANDOFF_CHECKED_LAYOUT) \
                          $(HANDOFF_DEF) $(HANDOFF_FINAL)/$(TOP).v
$(eval $(call handoff_stamp,figures,$(HANDOFF_FIGURE_INPUTS),HANDOFF_FIGURE_SETTINGS))

$(HANDOFF_FIGURES) &: $(HANDOFF_STAMP)/figures.sum
	$(open_handoff)
	@sha256sum --quiet -c $(HANDOFF_CHECKED_LAYOUT) \
	  || { echo "power and IR figures are of another layout: run make check-power check-ir"; exit 1; }
	python3 scripts/handoff_power.py --summary $(HANDOFF_POWER) --taps $(HANDOFF_TAPS) --ir $(HANDOFF_IR) \
	  $(addprefix --sram ,$(HANDOFF_SRAM_DATASHEET)) --mhz $(HANDOFF_CLOCK_MHZ) \
	  --power-csv $(HANDOFF)/power.csv --taps-csv $(HANDOFF)/taps.csv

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
# both with the functional constraints as the hand-off gives them.
HANDOFF_PORT_SETTINGS = $(HANDOFF_VIEW_SETTINGS) $(value top_script) $(HANDOFF_TOP_MESSAGES) \
                        $(foreach c,$(HANDOFF_CORNERS),$(LIBS_$(c)))
$(eval $(call handoff_stamp,ports,scripts/port_timing.tcl flow/annotation.tcl,HANDOFF_PORT_SETTINGS))

HANDOFF_PORT_SDC := $(HANDOFF)/sdc/$(notdir $(FLOW_SDC))

$(HANDOFF_PORTS)/flat_%.csv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_SDCS) $(HANDOFF_STAMP)/ports.sum
	mkdir -p $(@D)
	PORT_LIBS="$(LIBS_$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PORT_DEF=$(HANDOFF_DEF) \
	PORT_SPEF=$< PORT_SDC=$(abspath $(HANDOFF_PORT_SDC)) PORT_CSV=$@ \
	  $(call view_script,scripts/port_timing.tcl,$(HANDOFF_PORTS)/flat_$*.log)

$(HANDOFF_PORTS)/model_%.csv: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(HANDOFF_STAMP)/ports.sum
	mkdir -p $(@D)
	PORT_LIBS="$(LIBS_$*)" PORT_MODEL=$< PORT_NETLIST=$(HANDOFF_NETLIST) PORT_CELL=$(TOP) \
	PORT_TOP=$(HANDOFF_PORTS)/top_$*.v PORT_SDC=$(abspath $(HANDOFF_PORT_SDC)) PORT_CSV=$@ \
	  $(call top_script,scripts/port_timing.tcl,$(HANDOFF_PORTS)/model_$*.log)

HANDOFF_PORT_CSVS = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_PORTS)/flat_$(c).csv $(HANDOFF_PORTS)/model_$(c).csv)

$(HANDOFF_REPORT): $(HANDOFF_PORT_CSVS) scripts/check_models.py
	$(open_handoff)
	$(call handoff_check,$@,python3 scripts/check_models.py --constraints $(notdir $(FLOW_SDC)) \
	  $(foreach c,$(HANDOFF_CORNERS),--corner $(c)=$(HANDOFF_PORTS)/flat_$(c).csv,$(HANDOFF_PORTS)/model_$(c).csv))

# ----------------------------------------------------------------------------
#  Netlist, equivalence and parasitics
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link, as for the placed
# netlist
HANDOFF_EQ_DIR := $(realpath $(BUILD))/handoff_work/equivalence

HANDOFF_EQUIVALENCE_SETTINGS = $(SLOW_LIBS) $(value prove_equivalence) $(value prove_handoff_equivalence)
$(eval $(call handoff_stamp,equivalence,$(EQUIVALENCE_JOB) $(RTL),HANDOFF_EQUIVALENCE_SETTINGS))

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

$(eval $(call handoff_stamp,figures_check,scripts/check_power_figures.py $(HANDOFF_POWER) $(HANDOFF_TAPS),HANDOFF_FIGURE_SETTINGS))

$(HANDOFF_WORK)/figures_check.log: $(HANDOFF_FIGURES) $(HANDOFF_LEF) $(HANDOFF_STAMP)/figures_check.sum
	$(call handoff_check,$@,python3 scripts/check_power_figures.py --power $(HANDOFF)/power.csv \
	  --taps $(HANDOFF)/taps.csv --lef $(HANDOFF_LEF) --summary $(HANDOFF_POWER) --source-taps $(HANDOFF_TAPS) \
	  $(addprefix --sram ,$(HANDOFF_SRAM_DATASHEET)) --mhz $(HANDOFF_CLOCK_MHZ))

# ----------------------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------------------

HANDOFF_CHECKS := $(HANDOFF_WORK)/check.log $(HANDOFF_REPORT) $(HANDOFF_WORK)/netlist_check.log \
                  $(HANDOFF_WORK)/figures_check.log

HANDOFF_COMMIT = $(shell git rev-parse HEAD) \
                 $(if $(shell git --no-optional-locks status --porcelain --untracked-files=no),with uncommitted changes)
$(eval $(call handoff_stamp,commit,,HANDOFF_COMMIT))

# The manifest is written last, so that it stands only beside views that
# passed every check
$(HANDOFF)/MANIFEST: $(HANDOFF_CHECKS) $(HANDOFF)/$(TOP).gds $(HANDOFF_SDCS) $(HANDOFF_SPARES) \
                     $(HANDOFF_STAMP)/commit.sum
	{ echo "$(TOP) hand-off views"; \
	  echo "commit $(strip $(HANDOFF_COMMIT))"; \
	  echo; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -name '*.new' | sed 's|^\./||' | sort \
	    | xargs sha256sum; } > $@.new
	mv $@.new $@
	cat $@

handoff: $(HANDOFF)/MANIFEST

clean::
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
