# ============================================================================
#  handoff_tools.mk   layout tool command line of the hand-off views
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
