#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.netlist).read()
header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]

for port in args.ports:
    # Port list
    header, count = re.subn(r"(\(|,)\s*%s\s*(?=,|$)" % re.escape(port), r"\1", header)
    if count != 1:
        sys.exit(f"drop_output: port {port} is not in the module header once")
    # Declaration
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit(f"drop_output: no single output declaration of {port}")

header = re.sub(r",\s*$", "", header.rstrip()) + "\n"
header = re.sub(r"\(\s*,", "(", header)
open(args.copy, "w").write(header + body)
