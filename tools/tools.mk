# ============================================================================
#  tools.mk   command lines of synthesis, layout, simulation and proof
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
POPPY        ?= poppy
TOOL_THREADS ?= 4

comma := ,
space := $(subst ,, )

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

# $(1) sources, $(2) SDC, $(3) output folder
define synthesize
	mkdir -p $(3)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(abspath $(1))" SYNTH_SDC=$(abspath $(2)) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_NETLIST=$(abspath $(3))/$(TOP).v SYNTH_REPORTS=$(abspath $(3))/reports \
	SYNTH_STAGES=$(abspath $(3))/stages \
	$(GATESYN) --run-record $(3)/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning|Note: \[FLOW-04[06]\])' $(3)/synth.log || true
endef

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

# The stock flow takes the placer and router by this variable.
LAYOUT_EXE = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)

# $(1) script, $(2) log
define layout_script
	$(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
EQUIVALENCE_JOB := tools/eqcheck.yaml

# $(1) sources, $(2) netlist without scan outputs, $(3) stages, $(4) folder
define prove_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) \
	  -o $(4)/in/reference.v $(abspath $(1)) > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' $(EQUIVALENCE_JOB) > $(4)/job.yaml
	cd $(4) && $(EQCHECK) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
endef

# A proof that two designs differ: the same job as prove_equivalence, which
# must end in the checker's verdict of a difference with the differing
# points listed. Exit 2 (no answer), a crash or an equivalence fails it.
# $(1) RTL, $(2) netlist without scan outputs, $(3) synthesis stages,
# $(4) folder, given by its real path
define prove_difference
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) \
	  -o $(4)/in/reference.v $(abspath $(1)) > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' $(EQUIVALENCE_JOB) > $(4)/job.yaml
	cd $(4) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	  grep -E 'points that differ|Verdict:' check.log | cut -c1-400; \
	  if [ $$status -ne 1 ]; then echo "difference: exit $$status, no decided difference"; exit 1; fi; \
	  echo "difference: exit 1, the designs differ"
endef
