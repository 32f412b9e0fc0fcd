#!/usr/bin/env bash
# ============================================================================
# cell_models.sh
# Kit cell models for every Vt flavour, for Icarus
# ============================================================================
set -euo pipefail

output=$1
models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

# The kit models only RVT. LVT and SLVT cells share its functions, so the
# modules are copied under their names. dff.v repeats SEQ modules and is
# left out.
sources=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v 2>/dev/null || true)
if [[ $(wc -w <<< "$sources") -lt 6 ]]; then
  echo "cell_models: the kit's cell models are missing from $models" >&2
  exit 1
fi

# Flop and latch outputs get 50 ps, so that a flop whose clock passes more
# zero-delay buffers of a built tree still samples its neighbour's old value.
mkdir -p "$(dirname "$output")"
{
  for flavour in R L SL; do
    for file in $sources; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e "s/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/" \
          -e "s/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/" "$file"
    done
  done
} > "$output.tmp"
mv "$output.tmp" "$output"
