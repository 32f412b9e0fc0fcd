#!/usr/bin/env bash
# ============================================================================
# access_bound.sh
# xclk access time against its bound, in every bench run
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# The second argument names the revision: the base, the ECO, whose patched
# sources make eco-sources writes, or the 1.1 GHz grade, whose sources make
# g11-sources writes
mode=${1:-short}
revision=${2:-base}
if [[ $mode != short && $mode != all ]] || [[ $revision != base && $revision != eco && $revision != g11 ]]; then
  echo "usage: $0 [short|all] [base|eco|g11]"
  exit 2
fi
config=nxu_top
[[ $revision == eco ]] && config=nxu_top_eco
[[ $revision == g11 ]] && config=nxu_top_g11
if [[ ! -r designs/$config.json || ! -r signoff/$config.toml ]]; then
  echo "fault access_bound: FAIL, designs/$config.json or signoff/$config.toml missing"
  exit 1
fi

work=${ACCESS_BOUND_DIR:-build/checks/faults/access_bound_$revision}
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Probe on the register block
# ============================================================================

# The bench itself must not reach inside the design, so the probe is bound
# into nxu_csr here, for these runs alone.
cat > "$work/access_probe.sv" <<'EOF'
`timescale 1ns/1ps

module access_probe (
  input logic        xclk,
  input logic        rst_n,
  input logic        take,
  input logic        ack_q,
  input logic [15:2] req_addr,
  input logic        req_write
);

  localparam int KINDS = 14;

  int        bound      = 7;
  longint    edge_count = 0;
  longint    take_edge  = 0;
  bit        pending    = 1'b0;
  bit        ack_before = 1'b0;
  int        kind       = 0;
  bit [15:0] address    = '0;
  real       take_time  = 0.0;
  int        longest    = 0;

  int        count         [KINDS] = '{default: 0};
  int        worst         [KINDS] = '{default: 0};
  real       worst_time    [KINDS] = '{default: 0.0};
  bit [15:0] worst_address [KINDS] = '{default: '0};
  string     worst_test    [KINDS];

  initial begin
    void'($value$plusargs("access_bound=%d", bound));
  end

  // Access kinds
  function automatic int kind_of(input bit [15:0] byte_address, input bit write);
    int region;
    if (byte_address < 16'h0100) begin
      region = 0;
    end else if (byte_address >= 16'h0400 && byte_address < 16'h0800) begin
      region = 1;
    end else if (byte_address >= 16'h0800 && byte_address < 16'h0C00) begin
      region = 2;
    end else if (byte_address >= 16'h4000 && byte_address < 16'h8000) begin
      region = 3;
    end else if (byte_address >= 16'h8000 && byte_address < 16'hC000) begin
      region = 4;
    end else if (byte_address >= 16'hC000) begin
      region = 5;
    end else begin
      region = 6;
    end
    return 2 * region + int'(write);
  endfunction

  function automatic string kind_name(input int index);
    string region [7] = '{"register", "send list", "receive list", "value", "gather list", "scatter list", "unmapped"};
    return {region[index / 2], (index % 2 == 1) ? " write" : " read"};
  endfunction

  function automatic void record(input int cycles);
    count[kind]++;
    if (cycles > worst[kind]) begin
      worst[kind]         = cycles;
      worst_time[kind]    = take_time;
      worst_address[kind] = address;
      worst_test[kind]    = nxu_tb.test_name;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cycles > bound) begin
      nxu_tb.fail($sformatf("access bound: %s at %h took %0d xclk cycles from request to acknowledge, over %0d",
                            kind_name(kind), address, cycles, bound));
    end
  endfunction

  // Request and acknowledge
  // The request is taken at the edge where take is high, because that edge
  // loads the address and data behind the synchronised request. The access is
  // acknowledged at the edge where ack_q rises, the four-phase acknowledge
  // that the AHB side synchronises. Both are read as they stood before the
  // edge, so a rise seen at one edge was made at the edge before.
  always @(posedge xclk) begin
    edge_count++;
    if (!rst_n) begin
      pending = 1'b0;
    end else if (pending && ack_q && !ack_before) begin
      record(int'(edge_count - 1 - take_edge));
      pending = 1'b0;
    end
    if (rst_n && take && !pending) begin
      pending   = 1'b1;
      take_edge = edge_count;
      take_time = $realtime;
      address   = {req_addr, 2'b00};
      kind      = kind_of(address, req_write);
    end
    ack_before = ack_q;
  end

  // Summary
  final begin
    for (int k = 0; k < KINDS; k++) begin
      if (count[k] > 0) begin
        $display("ACCESS %-18s worst %0d cycles of %0d taken (%s, taken at %0.1f ns, address %h)",
                 kind_name(k), worst[k], count[k], worst_test[k], worst_time[k], worst_address[k]);
      end
    end
    $display("FIGURE access_cycles_max %0d", longest);
  end

endmodule

bind nxu_csr access_probe u_access_probe (
  .xclk      (xclk),
  .rst_n     (rst_n),
  .take      (take),
  .ack_q     (ack_q),
  .req_addr  (req_addr),
  .req_write (req_write)
);
EOF

# ============================================================================
# Bench runs through signoff
# ============================================================================

# The short run at a bound of 2 and at the default. With "all", every other
# run of the bench is added at the default.
short="+test=reset_phases +seed=9"
runs=("$short +access_bound=2" "$short")
if [[ $mode == all ]]; then
  while read -r run; do
    [[ $run == "$short" ]] || runs+=("$run")
  done < <(jq -r '.bench.plusargs[]' designs/$config.json)
fi

jq --arg probe "$work/access_probe.sv" --argjson runs "$(jq -n '$ARGS.positional' --args "${runs[@]}")" \
  '.bench.files += [$probe] | .bench.plusargs = $runs' designs/$config.json > "$work/$config.json"
sed "s#^design *=.*#design  = \"$work/$config.json\"#" signoff/$config.toml > "$work/$config.toml"
if ! grep -q "^design  = \"$work/$config.json\"" "$work/$config.toml"; then
  echo "fault access_bound: FAIL, signoff/$config.toml has no design line to replace"
  exit 1
fi

signoff run "$work/$config.toml" --only bench --out "$work/signoff" -j "${ACCESS_BOUND_JOBS:-4}" > "$work/signoff.log" 2>&1 || true
report=$work/signoff/report.json
if [[ ! -r $report ]]; then
  tail -5 "$work/signoff.log"
  echo "fault access_bound: FAIL, signoff wrote no report"
  exit 1
fi

# ============================================================================
# Verdict
# ============================================================================

status=0
for run in "${runs[@]}"; do
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$run")
  log=$work/signoff/bench/run.$name.log
  result=$(jq -r --arg item "run/$name" '.checks.bench.items[] | select(.name == $item) | .status' "$report")
  figure=$(grep -h "^FIGURE access_cycles_max" "$log" 2> /dev/null | awk '{print $3}' || true)
  echo "$name: ${result:-not run}, access_cycles_max ${figure:-none}"
  grep -h "^ACCESS" "$log" 2> /dev/null | sed 's/^ACCESS /  /' || true

  if [[ $run == *access_bound=2 ]]; then
    if [[ $result != fail ]]; then
      echo "fault access_bound: FAIL, the run at a bound of 2 did not fail"
      status=1
    elif ! grep -q "^BENCH FAIL: access bound:" "$log"; then
      grep -h "^BENCH FAIL" "$log" | head -2 || true
      echo "fault access_bound: FAIL, the run at a bound of 2 failed for another reason"
      status=1
    else
      grep -h "^BENCH FAIL: access bound:" "$log" | head -1
    fi
  elif [[ $result != pass ]]; then
    jq -r --arg item "run/$name" '.checks.bench.items[] | select(.name == $item) | .text' "$report" | head -2
    echo "fault access_bound: FAIL, the run $name did not pass at the default bound"
    status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "fault access_bound: PASS, the check failed at a bound of 2 and passed at the default"
fi
exit $status
