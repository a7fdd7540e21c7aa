#!/usr/bin/env python3
# Copy of a netlist with one more connection changed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_R", help="master of the instance to change")
parser.add_argument("--under", default="u_router/", help="instance name prefix")
args = parser.parse_args()

# Tie pin B of the first such instance to the net of its pin A
text = open(args.netlist).read()
pattern = re.compile(r"(\n\s*" + re.escape(args.cell) + r"\s+\\?" + re.escape(args.under) +
                     r"\S*\s*\((.*?)\);)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"netlist_fault: no {args.cell} under {args.under} in {args.netlist}")
body = match.group(2)
net_a = re.search(r"\.A\(([^()]*)\)", body)
net_b = re.search(r"\.B\(([^()]*)\)", body)
if not net_a or not net_b or net_a.group(1).strip() == net_b.group(1).strip():
    sys.exit("netlist_fault: the instance has no distinct A and B nets")
changed = match.group(1).replace(net_b.group(0), f".B({net_a.group(1)})")
open(args.out, "w").write(text[:match.start(1)] + changed + text[match.end(1):])
name = re.search(r"\S+\s+(\S+)", match.group(1).strip()).group(1)
print(f"netlist_fault: {name} pin B moved from {net_b.group(1).strip()} to {net_a.group(1).strip()}")
