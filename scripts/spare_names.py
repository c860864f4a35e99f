#!/usr/bin/env python3
"""Copy a flat netlist with each used spare flop named after the register that it holds.

The metal stage's record pairs each register of the patch with the spare that took it ('cell REGISTER SPARE').
The equivalence checker pairs registers by name first, so a copy for it carries the register names.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("record")
args = parser.parse_args()

pairs = []
for line in open(args.record):
    words = line.split()
    if len(words) == 3 and words[0] == "cell" and re.search(r"\$_DFF", words[1]):
        pairs.append((words[1], words[2]))
if not pairs:
    sys.exit(f"spare_names: {args.record} pairs no register with a spare")

text = open(args.netlist).read()
for register, spare in pairs:
    text, count = re.subn(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(spare), lambda m: m.group(1) + "\\" + register + " " + m.group(2),
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"spare_names: no single instance {spare} in {args.netlist}")
open(args.copy, "w").write(text)
print(f"spare_names: {len(pairs)} spare flops named after their registers")
