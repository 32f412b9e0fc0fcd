#!/usr/bin/env python3
# ============================================================================
# record_figures.py
# Sign-off figures of one level into runs/signoff.csv
# ============================================================================
"""Usage: record_figures.py REPORT_JSON [CSV]

Replaces the values of the figures that CSV already records for the level
named in REPORT_JSON (signoff's report.json) by that report's values, to
six significant digits. The set of recorded figures does not change. Fails when the report lacks one of
them or the level has no row.
"""

import csv
import json
import sys

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
report_path = sys.argv[1]
csv_path = sys.argv[2] if len(sys.argv) == 3 else "runs/signoff.csv"

with open(report_path) as handle:
    report = json.load(handle)
level = report["name"]
figures = report["figures"]

with open(csv_path, newline="") as handle:
    rows = list(csv.reader(handle))
header, body = rows[0], rows[1:]

changed = 0
missing = []
for row in body:
    if row[0] != level:
        continue
    if row[1] not in figures:
        missing.append(row[1])
        continue
    value = figures[row[1]]
    row[2] = f"{value:.6g}"
    changed += 1

if missing:
    sys.exit(f"{level}: report has no figure {', '.join(missing)}")
if changed == 0:
    sys.exit(f"{level}: no row in {csv_path}")

with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
print(f"{level}: {changed} figures written to {csv_path}")
