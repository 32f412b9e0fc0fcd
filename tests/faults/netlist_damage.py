#!/usr/bin/env python3
# ============================================================================
# netlist_damage.py
# One cell pin of a netlist moved to another net
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Moves one pin of one cell of a kind to another net")
parser.add_argument("netlist")
parser.add_argument("cell", help="the start of the cell's master name, such as SDFH")
parser.add_argument("pin")
parser.add_argument("net", help="the new net, such as 1'b0")
parser.add_argument("output", help="may be the netlist itself")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
blocks = [match for match in re.finditer(rf"^[ \t]*{arguments.cell}\w* (\S+)\s+\((.*?)\);", text, re.M | re.S)
          if f".{arguments.pin}(" in match.group(2)]
if not blocks:
    sys.exit(f"netlist_damage: no {arguments.cell} cell with a pin {arguments.pin}")

# The same cell on every run, away from the chain ends
block = blocks[min(100, len(blocks) // 2)]
changed = re.sub(rf"\.{arguments.pin}\([^)]*\)", f".{arguments.pin}({arguments.net})", block.group(0), count=1)
with open(arguments.output, "w") as stream:
    stream.write(text[:block.start()] + changed + text[block.end():])
print(f"{block.group(1)}: {arguments.pin} on {arguments.net}")
