#!/usr/bin/env python3
# ============================================================================
# scan_length.py
# Traced scan chain lengths against 400 flops
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

LIMIT = 400


def main():
    parser = argparse.ArgumentParser(description="Flops on each chain that scan_shift.sh traced, bank flops included")
    parser.add_argument("chains", help="scan_chains.json written by scripts/scan_shift.sh")
    arguments = parser.parse_args()

    try:
        trace = json.loads(Path(arguments.chains).read_text())
        chains = [(int(entry["chain"]), int(entry["flops"])) for entry in trace["chains"]]
    except OSError as error:
        print(f"scan_length: FAIL, cannot read {arguments.chains}: {error.strerror}")
        return 1
    except (ValueError, KeyError, TypeError) as error:
        print(f"scan_length: FAIL, {arguments.chains} holds no chain table ({error})")
        return 1
    if not chains:
        print(f"scan_length: FAIL, {arguments.chains} lists no chain")
        return 1

    module = trace.get("module", "?")
    over = [f"chain {chain} has {flops} flops" for chain, flops in chains if flops > LIMIT]
    chain, flops = max(chains, key=lambda entry: entry[1])
    if over:
        print(f"scan_length {module}: FAIL, {', '.join(over)} (at most {LIMIT})")
        return 1
    print(f"scan_length {module}: PASS, {len(chains)} chains, longest {flops} flops in chain {chain} (at most {LIMIT})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
