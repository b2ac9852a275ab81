# ============================================================================
#  checks.mk   the project's own checks of the final design
# ============================================================================

include tools/checks_tools.mk

# The file that make was started with, which includes this one
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: check-own check-grades check-clock check-outline check-scan check-xprop check-mbist \
        check-power check-ir check-spares check-fill-timing

CHECKS := $(BUILD)/checks

# ----------------------------------------------------------------------------
#  Design under check
# ----------------------------------------------------------------------------

# Every check reads the views of the main flow's final layout
# (CHECK_DESIGN=final), with the slow and fast corners' own parasitics where
# a check times a corner. CHECK_DESIGN=placed points them at the placed
# design, whose clock, power and IR figures are estimates without a tree
# or extracted parasitics.
CHECK_DESIGN ?= final

ifeq ($(CHECK_DESIGN),placed)
CHECK_NETLIST ?= $(FLOW_DIR)/placed/$(TOP).v
CHECK_DEF     ?= $(FLOW_DIR)/placed/$(TOP).def
CHECK_SPEF    ?=
else ifeq ($(CHECK_DESIGN),final)
CHECK_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
CHECK_DEF     ?= $(FLOW_DIR)/final/$(TOP).def
CHECK_SPEF    ?= $(FLOW_DIR)/final/$(TOP).spef
CHECK_SPEF_slow    ?= $(FLOW_DIR)/final/$(TOP)_slow.spef
CHECK_SPEF_typical ?= $(CHECK_SPEF)
CHECK_SPEF_fast    ?= $(FLOW_DIR)/final/$(TOP)_fast.spef
else
$(error CHECK_DESIGN is $(CHECK_DESIGN), not final or placed)
endif

# Testbenches, cases and SRAM models of this checkout
CHECK_SOURCE := .

CHECK_SDC  := constraints/func.sdc
CHECK_LEFS  = $(TECH_LEF) $(CELL_LEFS)

# ----------------------------------------------------------------------------
#  Speed grade
# ----------------------------------------------------------------------------

# Every grade is checked on the one layout, into a folder of its own. The
# Makefile exports the flow grade's period to every recipe, so each command
# that reads the constraints is given the checked grade's period in front of
# it, and each bench whose result depends on the clock runs at that period.
CHECK_PERIOD_NS := $(GRADE_PERIOD_$(GRADE))
CHECK_GRADE_ENV := CORE_PERIOD_NS=$(CHECK_PERIOD_NS)
CHECK_BENCH_CLK := +period_ns=$(CHECK_PERIOD_NS)
CHECK_OUT       := $(CHECKS)/$(CHECK_DESIGN)_$(GRADE)

# The checks never name a file of the flow as a prerequisite, so that they
# start no stage of it. A checksum of the inputs, renewed on every run,
# tells when a result is out of date.
CHECK_INPUTS := $(CHECK_OUT)/inputs.sum

.PHONY: check-inputs-changed
check-inputs-changed:

$(CHECK_INPUTS): check-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(wildcard $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SPEF_slow) $(CHECK_SPEF_fast)) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) files that must exist
define require
	@for file in $(1); do \
	  [ -f "$$file" ] || { echo "missing input $$file"; echo "0 passed, 1 failed"; exit 1; }; \
	done
endef

define newline


endef

# A run passes on exit status 0 and a closing line with no failure. A
# bench that takes the grade's clock must also say that it ran at it.
# $(1) folder of the run, $(2) word that opens the bench's closing line,
# $(3) clk period of the run, for a bench that takes one
define run_passed
[ "$$(cat $(1)/exit_status 2>/dev/null)" = 0 ] && \
grep -qE '^$(2): [0-9]+ passed, 0 failed$$' $(1)/simulation.log \
$(if $(3),&& grep -qE 'clk period $(subst .,\.,$(3)) ns$$' $(1)/simulation.log)
endef

# $(1) folder of the run, $(2) word that opens the bench's closing line,
# $(3) clk period of the run, for a bench that takes one
define bench_verdict
	@grep -E '^(PASS|FAIL) ' $(1)/simulation.log || true
	@if $(call run_passed,$(1),$(2),$(3)); then \
	  grep -E '^$(2): [0-9]+ passed, [0-9]+ failed$$' $(1)/simulation.log; \
	else \
	  grep -vE '^(PASS|FAIL) |^$(2): ' $(1)/simulation.log | tail -3; \
	  $(if $(3),grep -qE 'clk period $(subst .,\.,$(3)) ns$$' $(1)/simulation.log \
	    || echo "$(1): the testbench did not run at clk period $(3) ns";) \
	  closing=$$(grep -E '^$(2): [0-9]+ passed, [1-9][0-9]* failed$$' $(1)/simulation.log | tail -1); \
	  echo "$${closing:-$(2): 0 passed, 1 failed}"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
#  Kit views
# ----------------------------------------------------------------------------

KIT_REFERENCE     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS       := $(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS   := $(foreach m,$(SRAMS),$(KIT_REFERENCE)/sg13g2_sram/verilog/$(m).v) \
                     $(KIT_REFERENCE)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FAULT_SRAM_MODELS := $(CHECK_SOURCE)/tb/sram_macro_model.sv $(foreach m,$(SRAMS),$(CHECK_SOURCE)/tb/$(m).sv)

CORNER_LIBS_slow    := $(SLOW_LIBS)
CORNER_LIBS_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
CORNER_LIBS_fast    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ----------------------------------------------------------------------------
#  Clock gating and insertion delay
# ----------------------------------------------------------------------------

# The corners need the tree and extracted parasitics, so the placed design
# gets the gating structure alone.
CLOCK_CORNERS := $(if $(CHECK_SPEF),slow typical fast)

# Each corner is timed with its own parasitics (CHECK_SPEF_slow,
# CHECK_SPEF_typical, CHECK_SPEF_fast), and a missing file fails the check.
# $(1) corner
define clock_latency
	$(CHECK_GRADE_ENV) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CORNER_LIBS_$(1))" CHECK_DEF=$(CHECK_DEF) \
	CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF_$(1)) CHECK_CORNER=$(1) \
	CHECK_CSV=$(CHECK_OUT)/clock/latency_$(1).csv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,scripts/clock_latency.tcl,$(CHECK_OUT)/clock/latency_$(1).log)
endef

check-clock:
	$(call require,$(CHECK_NETLIST) $(if $(CLOCK_CORNERS),$(CHECK_DEF) \
	  $(foreach corner,$(CLOCK_CORNERS),$(or $(CHECK_SPEF_$(corner)),no-parasitics-file-for-$(corner)))))
	rm -rf $(CHECK_OUT)/clock && mkdir -p $(CHECK_OUT)/clock
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_latency,$(corner))$(newline))
	python3 scripts/check_clock.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  $(if $(CLOCK_CORNERS),--corners --period $(CHECK_PERIOD_NS) --latency \
	  $(foreach c,$(CLOCK_CORNERS),$(c)=$(CHECK_OUT)/clock/latency_$(c).csv))

# ----------------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------------

check-outline:
	python3 scripts/check_outline.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

# Bounds of the specification's spare cell rule
SPARE_MAX_DISTANCE ?= 320
SPARE_AREA_SHARE   ?= 1.0 2.0
SPARE_GATES        ?= 1 2

check-spares:
	$(call require,$(CHECK_DEF))
	python3 scripts/check_spares.py --def $(CHECK_DEF) --lef $(CELL_LEFS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --area-share $(SPARE_AREA_SHARE) --gates $(SPARE_GATES)

# ----------------------------------------------------------------------------
#  Timing with fill
# ----------------------------------------------------------------------------

# Sign-off's extraction leaves the metal fill out, so every mode is timed
# here at the slow and fast corners with the layout tool's extraction of
# the filled database (the final report's SPEF of each corner), and held
# to the margins of the specification (FILL_SETUP_MARGIN, FILL_HOLD_MARGIN).
# The Makefile's mode_slack takes the period from the environment, so the
# grade's period is put in front of each of its sessions.
CHECK_FILL_DB := $(RESULTS)/6_final.odb

check-fill-timing:
	$(call require,$(CHECK_FILL_DB) $(CHECK_FILL_DB:.odb=_slow.spef) $(CHECK_FILL_DB:.odb=_fast.spef))
	rm -rf $(CHECK_OUT)/fill_timing && mkdir -p $(CHECK_OUT)/fill_timing
	$(foreach corner,slow fast,$(foreach mode,$(FILL_MODES),$(CHECK_GRADE_ENV) $(call mode_slack,filled,$(corner),$(mode),$(CHECK_FILL_DB),$(CHECK_FILL_DB:.odb=_$(corner).spef),$(CHECK_OUT)/fill_timing/modes.tsv,$(CHECK_OUT)/fill_timing)))
	python3 scripts/fill_modes.py $(CHECK_OUT)/fill_timing/modes.tsv --layouts filled --period $(CHECK_PERIOD_NS) \
	  --check filled --setup $(FILL_SETUP_MARGIN) --hold $(FILL_HOLD_MARGIN) > $(CHECK_OUT)/fill_timing/modes.txt; \
	  status=$$?; grep -E '^(PASS|FAIL)|^fill modes' $(CHECK_OUT)/fill_timing/modes.txt; exit $$status

# ----------------------------------------------------------------------------
#  Scan shift
# ----------------------------------------------------------------------------

check-scan:
	$(call require,$(CHECK_NETLIST))
	mkdir -p $(CHECK_OUT)
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --plusargs $(CHECK_OUT)/scan_chains.plusargs
	$(call netlist_simulation,scan_tb,$(CHECK_SOURCE)/tests/netlist/scan.f,$(CHECK_NETLIST) $(CELL_MODELS) \
	  $(KIT_SRAM_MODELS),$(CHECK_OUT)/scan,,$(CHECK_OUT)/scan_chains.plusargs)
	$(call bench_verdict,$(CHECK_OUT)/scan,scan)

# ----------------------------------------------------------------------------
#  Four-state reset
# ----------------------------------------------------------------------------

check-xprop:
	$(call require,$(CHECK_NETLIST))
	$(call netlist_simulation,xprop_tb,$(CHECK_SOURCE)/tests/netlist/xprop.f,$(CHECK_NETLIST) $(CELL_MODELS) \
	  $(KIT_SRAM_MODELS),$(CHECK_OUT)/xprop,$(CHECK_BENCH_CLK))
	$(call bench_verdict,$(CHECK_OUT)/xprop,xprop,$(CHECK_PERIOD_NS))

# ----------------------------------------------------------------------------
#  Memory BIST
# ----------------------------------------------------------------------------

# A fault-free run on the kit's models and on the bench's, then one stuck
# data bit in one macro of each group. FAIL bit i is pyramid bank i, model
# bank i - 8 and candidate bank i - 12. The bench's SRAM models judge the
# guard cycles of the BIST select in periods of +period_ns, so every run
# takes the grade's clock.
MBIST_RUNS := kit clean pyramid model candidate

MBIST_MODELS_kit         := $(KIT_SRAM_MODELS)
MBIST_PLUSARGS_kit       := +expect_fail=0000
MBIST_PLUSARGS_clean     := +expect_fail=0000
MBIST_PLUSARGS_pyramid   := '+sram_fault=u_pyramid_store.g_bank[5].:7:0' +expect_fail=0020
MBIST_PLUSARGS_model     := '+sram_fault=u_model_store.g_bank[2].:33:1' +expect_fail=0400
MBIST_PLUSARGS_candidate := '+sram_fault=u_candidate_tracker.g_store[1].:40:0' +expect_fail=2000

# $(1) run
define mbist_run
	$(call netlist_simulation,mbist_tb,$(CHECK_SOURCE)/tests/netlist/mbist.f,$(CHECK_NETLIST) $(CELL_MODELS) \
	  $(or $(MBIST_MODELS_$(1)),$(FAULT_SRAM_MODELS)),$(CHECK_OUT)/mbist/$(1),$(CHECK_BENCH_CLK) $(MBIST_PLUSARGS_$(1)))
	@if $(call run_passed,$(CHECK_OUT)/mbist/$(1),mbist,$(CHECK_PERIOD_NS)); then echo "PASS run $(1)"; \
	  else grep -E '^FAIL ' $(CHECK_OUT)/mbist/$(1)/simulation.log; \
	  grep -qE 'clk period $(subst .,\.,$(CHECK_PERIOD_NS)) ns$$' $(CHECK_OUT)/mbist/$(1)/simulation.log \
	    || echo "FAIL run $(1): the testbench did not run at clk period $(CHECK_PERIOD_NS) ns"; \
	  echo "FAIL run $(1)"; fi

endef

check-mbist:
	$(call require,$(CHECK_NETLIST) $(FAULT_SRAM_MODELS))
	$(foreach run,$(MBIST_RUNS),$(call mbist_run,$(run)))
	@passed=0; failed=0; \
	for run in $(MBIST_RUNS); do \
	  if $(call run_passed,$(CHECK_OUT)/mbist/$$run,mbist,$(CHECK_PERIOD_NS)); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mbist: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------

# Each window is simulated twice on the netlist: a first run finds the
# window in the bench's FIGURE lines, and a second dumps the activity over
# that window alone, because a dump of the whole run is several gigabytes.
POWER_WINDOWS := full_load idle roi_load
POWER_TEST_full_load := workload
POWER_TEST_idle      := idle
POWER_TEST_roi_load  := roi_load
POWER_SCOPE          := uhuru_sme_tb/dut
POWER_BENCH_FILES    := $(addprefix $(CHECK_SOURCE)/,tests/netlist/power.f tests/netlist/power_dump.sv \
                        tb/uhuru_sme_tb.sv tb/uhuru_tb_pkg.sv tb/axis_rules.sv)

# $(1) folder of the run
define bench_passed
	@if [ "$$(cat $(1)/exit_status)" != 0 ] || ! grep -q '^BENCH PASS' $(1)/simulation.log; then \
	  tail -5 $(1)/simulation.log; echo "$(1): the testbench did not pass"; \
	  echo "power: 0 passed, 1 failed"; exit 1; fi
	@grep -qE '^run .*, clk period $(subst .,\.,$(CHECK_PERIOD_NS)) ns$$' $(1)/simulation.log \
	  || { grep -E '^run .*, clk period' $(1)/simulation.log; \
	       echo "$(1): the testbench did not run at clk period $(CHECK_PERIOD_NS) ns"; \
	       echo "power: 0 passed, 1 failed"; exit 1; }
endef

$(CHECK_OUT)/power/%/power.json: $(CHECK_INPUTS) $(POWER_BENCH_FILES) scripts/power.tcl
	$(call require,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF))
	$(call netlist_simulation,uhuru_sme_tb power_dump,$(CHECK_SOURCE)/tests/netlist/power.f,$(CHECK_NETLIST) \
	  $(CELL_MODELS) $(KIT_SRAM_MODELS),$(@D)/window,+test=$(POWER_TEST_$*) +cases=$(abspath $(CHECK_SOURCE)/tests/cases) \
	  $(CHECK_BENCH_CLK))
	$(call bench_passed,$(@D)/window)
	sed -n -e 's/^FIGURE $*_start_ns /+power_start_ns=/p' -e 's/^FIGURE $*_end_ns /+power_end_ns=/p' \
	  $(@D)/window/simulation.log > $(@D)/window.plusargs
	@[ "$$(wc -l < $(@D)/window.plusargs)" = 2 ] \
	  || { echo "$*: no window in the FIGURE lines"; echo "power: 0 passed, 1 failed"; exit 1; }
	$(call netlist_simulation,uhuru_sme_tb power_dump,$(CHECK_SOURCE)/tests/netlist/power.f,$(CHECK_NETLIST) \
	  $(CELL_MODELS) $(KIT_SRAM_MODELS),$(@D)/dump,+test=$(POWER_TEST_$*) +cases=$(abspath $(CHECK_SOURCE)/tests/cases) \
	  $(CHECK_BENCH_CLK) +power_vcd=activity.vcd,$(@D)/window.plusargs)
	$(call bench_passed,$(@D)/dump)
	grep '^FIGURE' $(@D)/window/simulation.log > $(@D)/window/figures
	grep '^FIGURE' $(@D)/dump/simulation.log > $(@D)/dump/figures
	@cmp -s $(@D)/window/figures $(@D)/dump/figures \
	  || { echo "$*: the two runs differ"; echo "power: 0 passed, 1 failed"; exit 1; }
	$(CHECK_GRADE_ENV) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CORNER_LIBS_typical)" CHECK_DEF=$(CHECK_DEF) \
	CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) CHECK_SCOPE=$(POWER_SCOPE) \
	CHECK_VCD=$(@D)/dump/activity.vcd CHECK_READ_ACTIVITY="$(READ_ACTIVITY)" CHECK_JSON=$@ \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,scripts/power.tcl,$(@D)/power.log)

POWER_LOGS := $(CHECK_OUT)/power/power.log $(CHECK_OUT)/power/sram_use.log

check-power: $(foreach w,$(POWER_WINDOWS),$(CHECK_OUT)/power/$(w)/power.json)
	python3 scripts/check_power.py --summary $(CHECK_OUT)/power/summary.csv --period $(CHECK_PERIOD_NS) \
	  --power $(foreach w,$(POWER_WINDOWS),$(w)=$(CHECK_OUT)/power/$(w)/power.json) \
	  > $(CHECK_OUT)/power/power.log; echo $$? > $(CHECK_OUT)/power/status
	python3 scripts/check_sram_use.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --scope $(POWER_SCOPE) --window \
	  $(foreach w,full_load roi_load,$(w)=$(CHECK_OUT)/power/$(w)/dump/activity.vcd) \
	  > $(CHECK_OUT)/power/sram_use.log; echo $$? >> $(CHECK_OUT)/power/status
	@cat $(POWER_LOGS)
	@passed=$$(cat $(POWER_LOGS) | grep -c '^PASS'); failed=$$(cat $(POWER_LOGS) | grep -c '^FAIL'); \
	[ "$$(sort -u $(CHECK_OUT)/power/status)" = 0 ] || [ $$failed -gt 0 ] || failed=1; \
	echo "power: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
#  IR drop and tap currents
# ----------------------------------------------------------------------------

# Full-load activity from the power check's dump of the workload window
IR_ACTIVITY := $(CHECK_OUT)/power/full_load/dump/activity.vcd

check-ir: $(CHECK_OUT)/power/full_load/power.json
	$(call require,$(IR_ACTIVITY))
	rm -rf $(CHECK_OUT)/ir && mkdir -p $(CHECK_OUT)/ir
	$(CHECK_GRADE_ENV) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CORNER_LIBS_typical)" CHECK_DEF=$(CHECK_DEF) \
	CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) CHECK_SCOPE=$(POWER_SCOPE) \
	CHECK_VCD=$(IR_ACTIVITY) CHECK_READ_ACTIVITY="$(READ_ACTIVITY)" CHECK_JSON=$(CHECK_OUT)/ir/power.json \
	CHECK_IR_DIR=$(CHECK_OUT)/ir \
	CHECK_SUPPLY_V=1.2 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,scripts/ir_drop.tcl,$(CHECK_OUT)/ir/ir.log)
	python3 scripts/check_ir.py --folder $(CHECK_OUT)/ir --power $(CHECK_OUT)/ir/power.json \
	  --taps $(CHECK_OUT)/ir/taps.csv --period $(CHECK_PERIOD_NS)

# ----------------------------------------------------------------------------
#  All checks
# ----------------------------------------------------------------------------

OWN_CHECKS := check-clock check-outline check-spares check-fill-timing check-scan check-xprop check-mbist check-power check-ir

# Every check runs, whatever the ones before it gave
check-own:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed at $(GRADE) MHz:$$failures"; \
	echo "own checks at $(GRADE) MHz ($(CHECK_PERIOD_NS) ns, $(CHECK_OUT)): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every grade is checked, whatever the other gave
check-grades:
	@passed=0; failed=0; failures=""; \
	for grade in $(GRADES); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-own GRADE=$$grade; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$grade"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed grades:$$failures MHz"; \
	echo "grades: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
