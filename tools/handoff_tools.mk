# ============================================================================
#  handoff_tools.mk   layout tool and checker command lines of the hand-off
# ============================================================================

# Messages of the layout tool that stop a view. An SDC line that finds no
# object and a net that the SPEF misses are only warnings there, yet the
# model would be wrong.
HANDOFF_STOP_MESSAGES := ^\[ERROR|^Error|\[WARNING STA-036[0-9]\]|\[WARNING STA-0473\]|^Found [1-9][0-9]* (partially )?unannotated

# Messages of the layout tool that are shown but let the view stand
HANDOFF_SHOWN_MESSAGES := ^\[WARNING (LPN|STA|ODB|RCX)-

# $(1) script, $(2) log
define view_script
	$(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@if grep -E '$(HANDOFF_STOP_MESSAGES)' $(2); then echo "$(2): stopped"; exit 1; fi
	@grep -E '$(HANDOFF_SHOWN_MESSAGES)' $(2) | cut -c1-160 | sort | uniq -c || true
endef

# ----------------------------------------------------------------------------
#  Stand-in top of the timing models
# ----------------------------------------------------------------------------

# The top holds the block alone, so the constraints' bound on the SRAMs'
# A_BIST_EN pins finds nothing there. Those two messages are let pass, and
# every other stop message still stops the run.
HANDOFF_TOP_MESSAGES := pin .\*/A_BIST_EN. not found|set_max_delay does nothing: one of its lists is empty

# $(1) script, $(2) log
define top_script
	$(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@test "$$(grep -cE '$(HANDOFF_TOP_MESSAGES)' $(2))" = 2 \
	  || { echo "$(2): the A_BIST_EN bound was not met exactly once"; exit 1; }
	@if grep -E '$(HANDOFF_STOP_MESSAGES)' $(2) | grep -vE '$(HANDOFF_TOP_MESSAGES)'; then \
	  echo "$(2): stopped"; exit 1; fi
endef

# ----------------------------------------------------------------------------
#  Equivalence of the hand-off netlist
# ----------------------------------------------------------------------------

# The placed netlist's job and command line serve the routed one as well.
# Only exit 0 of the checker passes, and its closing lines are kept.
# The RTL and synthesis stages are those of the hand-off's release
# (HANDOFF_RTL, HANDOFF_STAGES).
# $(1) netlist without scan outputs, $(2) folder, $(3) summary
define prove_handoff_equivalence
	$(call prove_equivalence,$(HANDOFF_RTL),$(1),$(HANDOFF_STAGES),$(2))
	tail -5 $(2)/check.log > $(3)
endef
