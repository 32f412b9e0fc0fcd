#!/usr/bin/env python3
# ============================================================================
# clock_slew_limit.py
# Clock slew reports of the flow against 60 ps
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 60.0
SUMMARY = re.compile(r"^Clock pins (\d+), worst slew ([-\d.]+) ps at (\S*)$")


def read_summary(path):
    """(pins, worst slew, pin) from the first line of one report, or a reason it has none."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    match = SUMMARY.match(lines[0]) if lines else None
    if not match:
        return None, f"{path} does not open with the clock pin count and worst slew"
    pins, worst, pin = int(match.group(1)), float(match.group(2)), match.group(3)
    if pins == 0:
        return None, f"{path} counts no clock pin"
    return (pins, worst, pin), None


def main():
    parser = argparse.ArgumentParser(description="Worst clock pin slew at TT of each report against the limit")
    parser.add_argument("reports", nargs="+", help="build/LEVEL/reports/clock_slew.txt")
    arguments = parser.parse_args()

    faults = []
    for path in arguments.reports:
        summary, reason = read_summary(path)
        if summary is None:
            print(f"  {path}: {reason}")
            faults.append(reason)
            continue
        pins, worst, pin = summary
        print(f"  {path}: {pins} clock pins, worst {worst:.1f} ps at {pin}")
        if worst > LIMIT_PS:
            faults.append(f"{worst:.1f} ps at {pin} in {path}, over {LIMIT_PS:.0f} ps")

    if faults:
        print(f"clock_slew: FAIL, {'; '.join(faults)}")
        return 1
    print(f"clock_slew: PASS, every report within {LIMIT_PS:.0f} ps at TT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
