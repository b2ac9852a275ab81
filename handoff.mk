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

HANDOFF_FINAL   := $(FLOW_DIR)/final
HANDOFF_DEF     := $(HANDOFF_FINAL)/$(TOP).def
HANDOFF_CORNERS := slow typ fast
HANDOFF_POWER   := $(BUILD)/checks/final/power/summary.csv
HANDOFF_TAPS    := $(BUILD)/checks/final/ir/taps.csv

HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The rules hold one nominal model. The slow and fast corners take its
# capacitance times 1.12 and 0.88, the spread that sign-off assumes.
HANDOFF_C_UNIT_slow := 1.12
HANDOFF_C_UNIT_typ  := 1
HANDOFF_C_UNIT_fast := 0.88

HANDOFF_LEF   := $(HANDOFF)/$(TOP).lef
HANDOFF_SPEFS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).spef)
HANDOFF_LIBS  := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(c).lib)
HANDOFF_SDCS  := $(addprefix $(HANDOFF)/sdc/,$(notdir $(SDC_FILES)))
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/power.csv $(HANDOFF)/taps.csv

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

# A view that is rebuilt takes the manifest away until the check passes again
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
	$(foreach c,$(HANDOFF_CORNERS),sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_C_UNIT_$(c)) PF/' \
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
$(eval $(call handoff_stamp,model,$(HANDOFF_DEF) flow/handoff_model.tcl,HANDOFF_MODEL_SETTINGS))

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_STAMP)/model.sum
	$(if $(LIBS_$*),,$(error no Liberty files for corner $*))
	$(open_handoff)
	HANDOFF_LIBS="$(LIBS_$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_CELL=$(TOP) HANDOFF_LIB=$(abspath $(HANDOFF_WORK))/$(TOP)_$*.lib \
	  $(call view_script,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)
	mv $(HANDOFF_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
#  Layout, netlist and figures
# ----------------------------------------------------------------------------

HANDOFF_COPY_SETTINGS = $(HANDOFF_FILES)
HANDOFF_COPY_INPUTS   = $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).v $(HANDOFF_POWER) $(HANDOFF_TAPS)
$(eval $(call handoff_stamp,copies,$(HANDOFF_COPY_INPUTS),HANDOFF_COPY_SETTINGS))

$(HANDOFF_FILES) &: $(HANDOFF_STAMP)/copies.sum
	$(open_handoff)
	cp $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).v $(HANDOFF)/
	cp $(HANDOFF_POWER) $(HANDOFF)/power.csv
	cp $(HANDOFF_TAPS) $(HANDOFF)/taps.csv

# ----------------------------------------------------------------------------
#  Check and manifest
# ----------------------------------------------------------------------------

HANDOFF_CHECK_SETTINGS = $(HANDOFF_CORNERS)
$(eval $(call handoff_stamp,check,scripts/check_handoff.py flow/config.mk,HANDOFF_CHECK_SETTINGS))

$(HANDOFF_WORK)/check.log: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_FILES) $(HANDOFF_STAMP)/check.sum
	rm -f $(HANDOFF)/MANIFEST
	python3 scripts/check_handoff.py --lef $(HANDOFF_LEF) --netlist $(HANDOFF)/$(TOP).v \
	  --def $(HANDOFF_DEF) --config flow/config.mk --top $(TOP) --clock clk --clock tck \
	  $(foreach c,$(HANDOFF_CORNERS),--lib $(c)=$(HANDOFF)/$(TOP)_$(c).lib) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

HANDOFF_COMMIT = $(shell git rev-parse HEAD) \
                 $(if $(shell git --no-optional-locks status --porcelain --untracked-files=no),with uncommitted changes)
$(eval $(call handoff_stamp,commit,,HANDOFF_COMMIT))

# The manifest is written last, so that it stands only beside views that
# passed the check
$(HANDOFF)/MANIFEST: $(HANDOFF_WORK)/check.log $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_STAMP)/commit.sum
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
