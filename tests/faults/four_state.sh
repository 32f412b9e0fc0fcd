#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Four-state check against an unreset unload register
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/faults/four_state
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# The unload word register of each bank loses its reset
damaged=$work/rtl/bank/nxu_bank_cluster.sv
sed -i '/unload_full *<= *1.b0;/d' "$damaged"
if cmp -s rtl/bank/nxu_bank_cluster.sv "$damaged"; then
  echo "fault four_state: FAIL, the damage found nothing to change in nxu_bank_cluster.sv"
  exit 1
fi
diff rtl/bank/nxu_bank_cluster.sv "$damaged" || true

if FOUR_STATE_RTL=$work/rtl FOUR_STATE_DIR=$work scripts/four_state.sh > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "fault four_state: FAIL, the check passed the damaged RTL"
  exit 1
fi
grep -E "_ul_vld is|four_state: FAIL" "$work/check.log" | head -4
if ! grep -q "clu[0-3]_ul_vld is x" "$work/check.log"; then
  echo "fault four_state: FAIL, the check failed for another reason"
  exit 1
fi
echo "fault four_state: PASS, the check failed on the damaged RTL"
