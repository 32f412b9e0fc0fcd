# ============================================================================
# nxu_bank_g11.sdc
# Value bank derates, drive and load of the grade
# ============================================================================

# Derates, drive and load do not change with the period
source constraints/nxu_bank.sdc
