# ============================================================================
# nxu_bank_g11.shift.sdc
# Value bank constraints of the grade, scan shift mode
# ============================================================================

# Shift runs at 100 MHz in both grades, so the constraints are those of 1.0
source constraints/nxu_bank.shift.sdc
