# ============================================================================
#  checks_tools.mk   simulator command lines of the project's own checks
# ============================================================================

# Gate-level runs take the cells' function only, from X, in four states.
NETLIST_SIMULATION_OPTIONS = --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
                             -nospecify +define+FUNCTIONAL

# $(1) bench tops, $(2) file list, $(3) netlist and models, $(4) folder,
# $(5) plusargs, $(6) file of more plusargs. The exit status and the log
# are left in the folder for the recipe that judges the run, so that a
# failing run does not stop the runs after it.
define netlist_simulation
	rm -rf $(4) && mkdir -p $(4)
	cd $(4) && $(POPPY) sim $(NETLIST_SIMULATION_OPTIONS) $(addprefix --top ,$(1)) \
	  -F $(abspath $(2)) $(abspath $(3)) $(5) $(if $(6),-f $(abspath $(6))) \
	  > simulation.log 2>&1; echo $$? > exit_status
endef

# Reads a netlist's activity dump in the layout tool, given a scope and a
# file. It gives each net's activity to every pin on the net.
READ_ACTIVITY := read_vcd -nets -scope
