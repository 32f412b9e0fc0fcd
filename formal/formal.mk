# ============================================================================
# formal.mk
# SBY proofs of the freeze
# ============================================================================

FORMAL_BUILD := build/formal
FORMAL_JOBS  := 2

# Run every task of one proof; on a failure print its summary and stop
define formal_run
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/$(1) formal/$(1).sby > $(FORMAL_BUILD)/$(1).log 2>&1 \
	  || { grep -E 'summary|DONE' $(FORMAL_BUILD)/$(1).log; exit 1; }
	grep -E 'summary: .*(returned|reached|successful)|DONE' $(FORMAL_BUILD)/$(1).log
endef

.PHONY: formal
formal:
	mkdir -p $(FORMAL_BUILD)
	$(call formal_run,bank_hold)
	$(call formal_run,freeze_flags)

# ----------------------------------------------------------------------------
# ECO revision, on the patched RTL
# ----------------------------------------------------------------------------

.PHONY: formal-eco formal-eco-broken

formal-eco: eco-sources
	mkdir -p $(FORMAL_BUILD)
	$(call formal_run,freeze_flags_eco)

# Passes only when the proof fails on each damaged copy
formal-eco-broken: eco-sources
	tests/faults/formal_eco.sh
