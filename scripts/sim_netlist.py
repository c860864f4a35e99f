#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R|SL)(\s)", re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist whose cells name the kit's RVT models, and checks that every "
                    "cell has a model.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="Verilog model files")
    args = parser.parse_args()

    modules = set()
    for path in args.models:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    with open(args.netlist) as handle:
        text = handle.read()

    # The kit ships behavioural models for RVT only; the three flavours share their logic.
    text, count = CELL.subn(r"\1\2_ASAP7_75t_R\4", text)
    if count == 0:
        raise SystemExit(f"sim netlist: no ASAP7 cell in {args.netlist}")

    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    missing = sorted(used - modules - defined)
    if missing:
        print(f"FAIL no model for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{count} cell instances mapped to RVT models, {len(used)} masters, each with a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
