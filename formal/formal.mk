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

# ----------------------------------------------------------------------------
# 1.1 GHz grade, on its patched RTL
# ----------------------------------------------------------------------------

# The grade's patch folds the invalid-word term into the OR of the freeze
# flags, so the ECO's freeze proof runs again on the grade's sources: the
# same proof file, with its source paths moved to the grade's copy. The
# bank's RTL is the same in every revision, so the bank proof of
# `make formal` covers the grade's bank.
.PHONY: formal-g11

formal-g11: g11-sources
	mkdir -p $(FORMAL_BUILD)
	sed 's#build/eco/src/rtl/#$(G11_SRC)/rtl/#' formal/freeze_flags_eco.sby > $(FORMAL_BUILD)/freeze_flags_g11.sby
	grep -q '$(G11_SRC)/rtl/top/nxu_seq.sv' $(FORMAL_BUILD)/freeze_flags_g11.sby
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/freeze_flags_g11 $(FORMAL_BUILD)/freeze_flags_g11.sby > $(FORMAL_BUILD)/freeze_flags_g11.log 2>&1 \
	  || { grep -E 'summary|DONE' $(FORMAL_BUILD)/freeze_flags_g11.log; exit 1; }
	grep -E 'summary: .*(returned|reached|successful)|DONE' $(FORMAL_BUILD)/freeze_flags_g11.log

# Passes only when the proof fails on each damaged copy of the grade's RTL
.PHONY: formal-g11-broken
formal-g11-broken: g11-sources
	tests/faults/formal_eco.sh g11
