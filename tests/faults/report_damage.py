#!/usr/bin/env python3
# ============================================================================
# report_damage.py
# One fault written into a copy of a signoff report
# ============================================================================

import argparse
import json
import re

parser = argparse.ArgumentParser(description="Damages the ir check of a signoff report.json")
parser.add_argument("damage", choices=["over", "figure", "error"],
                    help="VDD drop raised to 1.6%%, figure ir_drop_pct removed, or the check marked as not run")
parser.add_argument("report")
parser.add_argument("output", help="may be the report itself")
arguments = parser.parse_args()

report = json.load(open(arguments.report))
if arguments.damage == "over":
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"^[-+\d.eE]+ %", "1.6 %", item["text"])
    report["figures"]["ir_drop_pct"] = max(1.6, report["figures"]["ir_drop_pct"])
elif arguments.damage == "figure":
    del report["figures"]["ir_drop_pct"]
else:
    report["checks"]["ir"]["status"] = "error"
with open(arguments.output, "w") as stream:
    json.dump(report, stream, indent=1)
