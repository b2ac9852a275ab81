# ============================================================================
#  eco.mk   metal-only change on spare cells, streamed and proven
# ============================================================================

.PHONY: eco-source eco-synth spare-eco eco-differs eco-bench-2-0 eco-bench-unpatched \
        spare-eco-signoff eco-final base-release-check

ECO_VARIANT       := spare_eco
ECO_RESULTS       := $(dir $(RESULTS))$(ECO_VARIANT)
ECO_FLOW_REPORTS  := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/$(ECO_VARIANT)
ECO_BUILD         := $(BUILD)/eco
ECO_EQUIVALENCE   := $(realpath $(BUILD))/eco/equivalence

# ----------------------------------------------------------------------------
#  Release 2.0 layout
# ----------------------------------------------------------------------------

# The base layers of release 2.0 are fixed, so the flow in this checkout
# must still build its GDS byte for byte. The checksum is of the release
# run's GDS (runs/r17), 113,281,810 bytes.
BASE_RELEASE_SUM := eco/release_2_0.sha256

base-release-check:
	@[ -f $(RESULTS)/6_final.gds ] || { echo "FAIL base-release-check: missing $(RESULTS)/6_final.gds"; exit 1; }
	@expected=$$(cut -d' ' -f1 $(BASE_RELEASE_SUM)); \
	  found=$$(sha256sum $(RESULTS)/6_final.gds | cut -d' ' -f1); \
	  bytes=$$(stat -c %s $(RESULTS)/6_final.gds); \
	  if [ "$$found" = "$$expected" ]; then \
	    echo "PASS base layout: GDS equal to release 2.0 ($$bytes bytes, sha256 $$found)"; \
	  else echo "FAIL base layout: GDS differs from release 2.0 ($$bytes bytes, sha256 $$found)"; exit 1; fi

# ----------------------------------------------------------------------------
#  Sources of release 2.1
# ----------------------------------------------------------------------------

# The RTL, model and testbench of release 2.0 stay as they are. The change
# is a set of patches that make applies to a copy, in which the model then
# writes the directed cases again.
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_SOURCE   := $(realpath $(BUILD))/eco/source
ECO_RTL      := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_COPIED   := rtl tb tests model
ECO_ORIGINAL := $(sort $(shell find $(ECO_COPIED) -type f))

define eco_source_recipe
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch \
	    > $(ECO_BUILD)/$$(basename $$patch .patch).log 2>&1 \
	    || { cat $(ECO_BUILD)/$$(basename $$patch .patch).log; echo "FAIL eco-source: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .; then \
	  echo "FAIL eco-source: rejected hunks"; exit 1; fi
	cd $(ECO_SOURCE) && python3 model/uhuru_model.py --self-test
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py > $(abspath $(ECO_BUILD))/cases.log
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py --check
endef

ECO_SOURCE_SETTINGS = $(ECO_COPIED) $(value eco_source_recipe)
$(eval $(call content_stamp,eco_source,$(ECO_PATCHES) $(ECO_ORIGINAL),ECO_SOURCE_SETTINGS))

$(ECO_BUILD)/source.done: $(STAMPS)/eco_source.sum
	rm -f $@
	mkdir -p $(ECO_BUILD)
	$(eco_source_recipe)
	touch $@

eco-source: $(ECO_BUILD)/source.done

# The patched RTL's own netlist, for sign-off's equivalence of the changed
# layout
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,eco_synth,eco/rtl.patch $(RTL) $(SDC_FILES) tools/synth.tcl,SYNTH_SETTINGS))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum | $(ECO_BUILD)/source.done
	$(call synthesize,$(ECO_RTL),$(FLOW_SDC),$(ECO_SYNTH_DIR))

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
#  Change on the release database
# ----------------------------------------------------------------------------

ECO_BASE          ?= $(RESULTS)/6_final.odb
ECO_CHANGES       ?= flow/eco_changes/bound_used.txt
ECO_REFERENCE_GDS ?= $(FINAL)/$(TOP).gds
ECO_LAYERS        ?= $(PLATFORM_DIR)/sg13g2.lyp

# The change script; a copy stands in only to see a rule of it fail
ECO_SCRIPT        ?= flow/spare_eco.tcl

# Pins whose setup (slow) and hold (fast) slack is read before and after:
# the result register that the change feeds, and the registers whose
# inputs share its nets
ECO_TIMED_PINS    ?= u_search_core.u_candidate_tracker.result_data?7?$$_SDFF_PP0_/D \
                     u_search_core.u_candidate_tracker.result_data?0?$$_DFF_P_/D \
                     u_search_core.u_candidate_tracker.result_data?1?$$_DFF_P_/D \
                     u_search_core.u_sequencer.bound_enable$$_DFFE_PP_/D

# The change starts from the released database in a variant of its own.
# It names no file of the main flow as a prerequisite, so that it never
# starts a stage of that flow.
spare-eco: $(ECO_BUILD)/source.done $(ECO_NETLIST)
	@for file in $(ECO_BASE) $(ECO_BASE:.odb=.sdc) $(ECO_CHANGES) $(ECO_SCRIPT) $(ECO_REFERENCE_GDS) $(ECO_LAYERS); do \
	  [ -f "$$file" ] || { echo "FAIL spare-eco: missing $$file"; exit 1; }; \
	done
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL spare-eco: no Python with klayout (PYTHON_EXE)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_FLOW_REPORTS) $(ECO_FINAL) $(ECO_BUILD)/*.spef $(ECO_BUILD)/*.tsv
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

# The changed layout against the patched RTL
	$(call prove_equivalence,$(ECO_RTL),$(ECO_RESULTS)/6_1_fill.functional.v,$(ECO_SYNTH_DIR)/stages,$(ECO_EQUIVALENCE))

	rm -f $(ECO_BUILD)/endpoints.tsv
	$(foreach pin,$(ECO_TIMED_PINS),printf 'setup\tslow\t%s\nhold\tfast\t%s\n' '$(pin)' '$(pin)' >> $(ECO_BUILD)/endpoints.tsv;)
	$(foreach grade,$(GRADES),CORE_PERIOD_NS=$(GRADE_PERIOD_$(grade)) $(call endpoint_slack,corners,$(ECO_BASE),$(ECO_BUILD),released_$(grade))$(newline))
	$(foreach grade,$(GRADES),CORE_PERIOD_NS=$(GRADE_PERIOD_$(grade)) $(call endpoint_slack,corners,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD),changed_$(grade))$(newline))
	$(foreach grade,$(GRADES),paste $(ECO_BUILD)/released_$(grade).tsv $(ECO_BUILD)/changed_$(grade).tsv \
	  | awk -F'\t' '{ printf "$(grade) MHz %s %s %s: %s ns released, %s ns changed\n", $$1, $$2, $$3, $$4, $$8 }';)

# The change closes against the layout tool's extraction, which counts the
# fill, because sign-off's does not: every mode's worst slack at both
# corners and both grades, and the margins of the specification on the
# changed layout. Each grade's sessions read the parasitics that the
# endpoint timing of that grade extracted just before.
	$(foreach grade,$(GRADES),$(call eco_modes,$(grade)))

	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-final

# $(1) grade
define eco_modes
	rm -f $(ECO_BUILD)/modes_$(1).tsv
	$(foreach corner,slow fast,$(foreach mode,$(FILL_MODES),CORE_PERIOD_NS=$(GRADE_PERIOD_$(1)) $(call mode_slack,released,$(corner),$(mode),$(ECO_BASE),$(ECO_BUILD)/released_$(1)_$(corner).spef,$(ECO_BUILD)/modes_$(1).tsv,$(ECO_BUILD))CORE_PERIOD_NS=$(GRADE_PERIOD_$(1)) $(call mode_slack,changed,$(corner),$(mode),$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/changed_$(1)_$(corner).spef,$(ECO_BUILD)/modes_$(1).tsv,$(ECO_BUILD))))
	python3 scripts/fill_modes.py $(ECO_BUILD)/modes_$(1).tsv --layouts released changed --period $(GRADE_PERIOD_$(1)) \
	  --check changed --setup $(FILL_SETUP_MARGIN) --hold $(FILL_HOLD_MARGIN) > $(ECO_BUILD)/modes_$(1).txt; \
	  status=$$?; echo "$(1) MHz:"; cat $(ECO_BUILD)/modes_$(1).txt; exit $$status

endef

# ----------------------------------------------------------------------------
#  Views of the changed layout
# ----------------------------------------------------------------------------

# The own checks and the hand-off read the changed layout from here, as
# they read the main flow's from its final folder
ECO_FINAL := $(ECO_BUILD)/final

eco-final:
	@for file in $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef \
	  $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.sdc; do \
	  [ -f "$$file" ] || { echo "FAIL eco-final: missing $$file"; exit 1; }; \
	done
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.v    $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.sdc  $(ECO_FINAL)/$(TOP).sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(TOP).spef
	cp $(ECO_RESULTS)/6_final.gds  $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_FLOW_REPORTS)/6_corner_timing.rpt $(ECO_FINAL)/timing.rpt
	cp $(ECO_RESULTS)/6_final.def  $(ECO_FINAL)/$(TOP).def

# ----------------------------------------------------------------------------
#  Proofs against release 2.0
# ----------------------------------------------------------------------------

# Run for the record: the changed layout against the unpatched RTL, which
# passes only on the checker's decided difference, because an undecided or
# crashed run is no proof of one. The testbench of release 2.0 on the
# changed netlist (eco-bench-2-0) shows the difference in simulation.
ECO_DIFFERENCE := $(realpath $(BUILD))/eco/difference

eco-differs:
	@[ -f $(ECO_RESULTS)/6_1_fill.functional.v ] || { echo "FAIL eco-differs: missing $(ECO_RESULTS)/6_1_fill.functional.v"; exit 1; }
	$(call prove_difference,$(RTL),$(ECO_RESULTS)/6_1_fill.functional.v,$(SYNTH_DIR)/stages,$(ECO_DIFFERENCE))

# ----------------------------------------------------------------------------
#  Sign-off of the change
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG_103 := signoff/uhuru_sme_eco.toml
ECO_SIGNOFF_CONFIG_120 := signoff/uhuru_sme_eco_120.toml
ECO_SIGNOFF_GRADES     ?= $(GRADES)
ECO_SIGNOFF_ARGS       ?= --release

# Every grade is signed off in a folder of its own, one after the other,
# and each runs even when another fails. Two runs side by side need about
# 35 GB at their peaks, and one was killed for memory beside the other on
# this 47 GB machine. Like spare-eco, the target names no file of the main
# flow as a prerequisite.
spare-eco-signoff:
	$(foreach grade,$(ECO_SIGNOFF_GRADES),$(if $(ECO_SIGNOFF_CONFIG_$(grade)),,$(error no ECO sign-off configuration of grade $(grade))))
	@for file in $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.def $(ECO_NETLIST) \
	  $(ECO_BUILD)/source.done; do \
	  [ -f "$$file" ] || { echo "FAIL spare-eco-signoff: missing $$file"; exit 1; }; \
	done
	mkdir -p $(ECO_BUILD) $(SIGNOFF_OUT)
	status=0; \
	$(foreach g,$(ECO_SIGNOFF_GRADES),signoff run $(ECO_SIGNOFF_CONFIG_$(g)) -D variant=$(ECO_VARIANT) $(ECO_SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/eco_$(g) > $(ECO_BUILD)/signoff_$(g).log 2>&1 || status=1; \
	  echo "sign-off of the change at $(g) MHz:"; \
	  grep -E '^(FAIL|ERROR)|^ +(fail|error) ' $(ECO_BUILD)/signoff_$(g).log; \
	  grep '^SIGNOFF' $(ECO_BUILD)/signoff_$(g).log || { echo "no verdict in $(ECO_BUILD)/signoff_$(g).log"; status=1; }; ) \
	exit $$status

# ----------------------------------------------------------------------------
#  Testbenches across the releases
# ----------------------------------------------------------------------------

# Runs for the record, each of which must show the change: a testbench of
# one release on the design of the other, where searches that run with
# BOUND_ENABLE set fail on trailer bit 7. The target fails when a run ends
# with no verdict of the testbench, or when no run fails.
# $(1) name, $(2) folder, $(3) files list of the testbench, $(4) design
# files, $(5) cases, $(6) tests
define cross_bench
	$(foreach test,$(6),$(call netlist_simulation,uhuru_sme_tb,$(3),$(4),$(2)/$(test),+test=$(test) +seed=1 \
	  +cases=$(abspath $(5)) +period_ns=$(GRADE_PERIOD_$(FLOW_GRADE)))$(newline))
	@failed=0; missing=0; \
	for test in $(6); do \
	  log=$(2)/$$test/simulation.log; \
	  if grep -q '^BENCH PASS' $$log; then echo "$$test: BENCH PASS"; \
	  elif grep -q '^BENCH FAIL' $$log; then failed=$$((failed + 1)); echo "$$test: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else missing=$$((missing + 1)); echo "$$test: no verdict in $$log"; tail -3 $$log; fi; \
	done; \
	echo "$(1): $$failed of $(words $(6)) runs fail"; \
	[ $$missing -eq 0 ] && [ $$failed -gt 0 ]
endef

# The locked testbench and cases of release 2.0 on the changed layout's
# netlist, at the flow grade's clock
ECO_BENCH_2_0       := $(ECO_BUILD)/bench_2_0
ECO_BENCH_2_0_TESTS ?= workload idle roi_load bound refine backpressure reset_core errors

eco-bench-2-0:
	$(call require,$(ECO_FINAL)/$(TOP).v)
	$(call cross_bench,release 2.0 testbench on the changed netlist,$(ECO_BENCH_2_0),tests/netlist/power.f,\
	  $(ECO_FINAL)/$(TOP).v $(CELL_MODELS) $(KIT_SRAM_MODELS),tests/cases,$(ECO_BENCH_2_0_TESTS))

# The patched testbench and cases on release 2.0's RTL, with the
# testbench's SRAM models and the kit's cell models for the clock gates
ECO_BENCH_UNPATCHED       := $(ECO_BUILD)/bench_unpatched
ECO_BENCH_UNPATCHED_TESTS ?= workload bound errors

eco-bench-unpatched: $(ECO_BUILD)/source.done
	$(call cross_bench,release 2.1 testbench on release 2.0's RTL,$(ECO_BENCH_UNPATCHED),$(ECO_SOURCE)/tests/netlist/power.f,\
	  $(RTL) $(CELL_MODELS) tb/sram_macro_model.sv $(foreach m,$(SRAMS),tb/$(m).sv),$(ECO_SOURCE)/tests/cases,$(ECO_BENCH_UNPATCHED_TESTS))
