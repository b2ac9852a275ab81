# ============================================================================
#  eco.mk   metal-only change on spare cells, streamed and proven
# ============================================================================

.PHONY: spare-eco spare-eco-signoff

ECO_VARIANT       := spare_eco
ECO_RESULTS       := $(dir $(RESULTS))$(ECO_VARIANT)
ECO_FLOW_REPORTS  := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/$(ECO_VARIANT)
ECO_BUILD         := $(BUILD)/eco
ECO_EQUIVALENCE   := $(realpath $(BUILD))/eco/equivalence

ECO_BASE          ?= $(RESULTS)/6_final.odb
ECO_CHANGES       ?= flow/eco_changes/buffer_pair.txt
ECO_REFERENCE_GDS ?= $(FINAL)/$(TOP).gds
ECO_LAYERS        ?= $(PLATFORM_DIR)/sg13g2.lyp

# The change script; a copy stands in only to see a rule of it fail
ECO_SCRIPT        ?= flow/spare_eco.tcl

# Pins whose setup (slow) and hold (fast) slack is read before and after
ECO_TIMED_PINS    ?= _48224_/C1

# The change starts from the released database in a variant of its own.
# It names no file of the main flow as a prerequisite, so that it never
# starts a stage of that flow.
spare-eco:
	@for file in $(ECO_BASE) $(ECO_BASE:.odb=.sdc) $(ECO_CHANGES) $(ECO_SCRIPT) $(ECO_REFERENCE_GDS) $(ECO_LAYERS); do \
	  [ -f "$$file" ] || { echo "FAIL spare-eco: missing $$file"; exit 1; }; \
	done
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL spare-eco: no Python with klayout (PYTHON_EXE)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_FLOW_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)
	cp $(ECO_BASE) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE:.odb=.sdc) $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE:.odb=.sdc) $(ECO_RESULTS)/6_1_fill.sdc

	ECO_INPUT=$(ECO_RESULTS)/5_route.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_CHANGES=$(ECO_CHANGES) ECO_REPORTS=$(ECO_BUILD) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  $(call layout_script,$(ECO_SCRIPT),$(ECO_BUILD)/spare_eco.log)
	grep '^spare ECO' $(ECO_BUILD)/spare_eco.log

# Refill and stream as the main flow's finish does
	$(call fill_and_stream,$(ECO_VARIANT))
	head -4 $(ECO_FLOW_REPORTS)/6_corner_timing.rpt

# Sign-off's frozen check compares every layer that the database holds.
# Activ has none, so its fill is compared here, on the GDS alone.
	$(KLAYOUT_PYTHON) scripts/compare_base_layers.py $(ECO_RESULTS)/6_final.gds $(ECO_REFERENCE_GDS) \
	  --layer-properties $(ECO_LAYERS) --top $(TOP) > $(ECO_BUILD)/base_layers.txt; \
	  status=$$?; cat $(ECO_BUILD)/base_layers.txt; exit $$status

	$(call prove_equivalence,$(RTL),$(ECO_RESULTS)/6_1_fill.functional.v,$(SYNTH_DIR)/stages,$(ECO_EQUIVALENCE))

	rm -f $(ECO_BUILD)/endpoints.tsv
	$(foreach pin,$(ECO_TIMED_PINS),printf 'setup\tslow\t%s\nhold\tfast\t%s\n' $(pin) $(pin) >> $(ECO_BUILD)/endpoints.tsv;)
	$(call endpoint_slack,corners,$(ECO_BASE),$(ECO_BUILD),released)
	$(call endpoint_slack,corners,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD),changed)
	paste $(ECO_BUILD)/released.tsv $(ECO_BUILD)/changed.tsv | awk -F'\t' '{ printf "%s %s %s: %s ns released, %s ns changed\n", $$1, $$2, $$3, $$4, $$8 }'

# The change closes against the layout tool's extraction, which counts the
# fill, because sign-off's does not: every mode's worst slack at both
# corners, and the margins of the specification on the changed layout.
	rm -f $(ECO_BUILD)/modes.tsv
	$(foreach corner,slow fast,$(foreach mode,$(FILL_MODES),$(call mode_slack,released,$(corner),$(mode),$(ECO_BASE),$(ECO_BUILD)/released_$(corner).spef,$(ECO_BUILD)/modes.tsv,$(ECO_BUILD))$(call mode_slack,changed,$(corner),$(mode),$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/changed_$(corner).spef,$(ECO_BUILD)/modes.tsv,$(ECO_BUILD))))
	python3 scripts/fill_modes.py $(ECO_BUILD)/modes.tsv --layouts released changed --period $(GRADE_PERIOD_$(FLOW_GRADE)) \
	  --check changed --setup $(FILL_SETUP_MARGIN) --hold $(FILL_HOLD_MARGIN) > $(ECO_BUILD)/modes.txt; \
	  status=$$?; cat $(ECO_BUILD)/modes.txt; exit $$status

# ----------------------------------------------------------------------------
#  Sign-off of the change
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG_103 := signoff/uhuru_sme_eco.toml
ECO_SIGNOFF_CONFIG_120 := signoff/uhuru_sme_eco_120.toml
ECO_SIGNOFF_GRADES     ?= $(GRADES)
ECO_SIGNOFF_ARGS       ?= --release

# $(1) grade
define eco_signoff
echo "signoff run $(ECO_SIGNOFF_CONFIG_$(1)) -D variant=$(ECO_VARIANT) $(ECO_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco_$(1) > $(ECO_BUILD)/signoff_$(1).log"; \
	signoff run $(ECO_SIGNOFF_CONFIG_$(1)) -D variant=$(ECO_VARIANT) $(ECO_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco_$(1) \
	  > $(ECO_BUILD)/signoff_$(1).log 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR)|^ +(fail|error) ' $(ECO_BUILD)/signoff_$(1).log; \
	verdicts="$${verdicts}$(1) MHz: $$(grep '^SIGNOFF' $(ECO_BUILD)/signoff_$(1).log || echo 'no verdict in $(ECO_BUILD)/signoff_$(1).log')\n"; \
	
endef

# Every grade is signed off in a folder of its own, and each runs even when
# another fails. Like spare-eco, the target names no file of the main flow
# as a prerequisite.
spare-eco-signoff:
	$(foreach grade,$(ECO_SIGNOFF_GRADES),$(if $(ECO_SIGNOFF_CONFIG_$(grade)),,$(error no ECO sign-off configuration of grade $(grade))))
	@for file in $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.def; do \
	  [ -f "$$file" ] || { echo "FAIL spare-eco-signoff: missing $$file"; exit 1; }; \
	done
	mkdir -p $(ECO_BUILD)
	@status=0; verdicts=""; \
	$(foreach grade,$(ECO_SIGNOFF_GRADES),$(call eco_signoff,$(grade))) \
	printf '%b' "$$verdicts"; exit $$status
