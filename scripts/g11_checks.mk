# ============================================================================
# g11_checks.mk
# Own checks of the 1.1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Abstracts against release 1.0
# ----------------------------------------------------------------------------

# The grade is a drop-in part, so its outline and every pin shape must equal
# release 1.0's. The top is held to the ECO revision, whose function it has.
G11_BANK_LEF           ?= build/handoff/g11/nxu_bank/nxu_bank.lef
G11_BANK_LEF_REFERENCE ?= views/bank/nxu_bank.lef
G11_TOP_LEF            ?= build/handoff/g11/nxu_top/nxu_top.lef
G11_TOP_LEF_REFERENCE  ?= views/eco/nxu_top.lef

.PHONY: check-g11-lef check-g11-lef-bank check-g11-lef-top check-g11-lef-fault

check-g11-lef: check-g11-lef-bank check-g11-lef-top

check-g11-lef-bank:
	scripts/compare_lef.py $(G11_BANK_LEF_REFERENCE) $(G11_BANK_LEF)

check-g11-lef-top:
	scripts/compare_lef.py $(G11_TOP_LEF_REFERENCE) $(G11_TOP_LEF)

# A copy of the reference with one pin a track off, and other damaged copies
check-g11-lef-fault:
	REFERENCE=$(G11_BANK_LEF_REFERENCE) tests/faults/compare_lef.sh
