#!/usr/bin/env python3
"""Ties a flop's reset high in the synthesized netlist, in place, for the check of the registers that the layout may
copy. usage: plant_reset_fault.py NETLIST FLOP"""
import re
import sys

path, flop = sys.argv[1], sys.argv[2]
text = open(path).read()
tie = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)", text)
if not tie:
    sys.exit(f"fault: {path} has no tie-high cell")
instance = re.search(r"(sg13g2_dfrbp\w*\s+" + re.escape(flop) + r"\s*\(.*?\);)", text, re.S)
if not instance:
    sys.exit(f"fault: no flop {flop} in {path}")
changed = re.sub(r"\.RESET_B\([^)]*\)", f".RESET_B({tie.group(1).strip()})", instance.group(1))
if changed == instance.group(1):
    sys.exit(f"fault: {flop} has no reset pin to tie")
open(path, "w").write(text.replace(instance.group(1), changed))
print(f"fault: reset of {flop} tied to {tie.group(1).strip()}")
