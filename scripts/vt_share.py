#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

import spare_list

CELL = re.compile(r"(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def components(path):
    """Instance and master of every DEF component."""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1], words[2]
    raise SystemExit(f"vt share: no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of a DEF by threshold flavour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, which are not counted")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    # Free spares carry no function until a change uses them, so they stay out of the share.
    _, _, cell_masters, spare_nets = spare_list.read_def(args.def_file)
    spares, _ = spare_list.classify(cell_masters, spare_nets,
                                    spare_list.pin_directions(spare_list.cell_lefs(args.platform)))
    free = {name for name, spare in spares.items() if spare["free"]}

    # Logic cells only: taps, fill and decap carry no function, and macros are no standard cells.
    counts = Counter()
    spare_counts = Counter()
    physical = 0
    macros = 0
    unknown = []
    for name, master in components(args.def_file):
        cell = CELL.match(master)
        if master in args.macros:
            macros += 1
        elif cell and PHYSICAL.match(cell.group(1)):
            physical += 1
        elif cell and name in free:
            spare_counts[cell.group(2)] += 1
        elif cell:
            counts[cell.group(2)] += 1
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        print(f"FAIL {len(unknown)} components of no known flavour, such as {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.def_file}")
        return 1

    print(f"{total} logic cells, besides {physical} tap, fill and decap cells and {macros} macros")
    print(f"{len(free)} free spare cells left out ("
          + ", ".join(f"{FLAVOURS[flavour]} {spare_counts[flavour]}" for flavour in ("L", "R", "SL"))
          + f"), {len(spares) - len(free)} used spares counted as logic cells")
    for flavour in ("L", "R", "SL"):
        print(f"{FLAVOURS[flavour]:5} {counts[flavour]:7d} {100 * counts[flavour] / total:6.2f} %")
    share = 100 * counts["SL"] / total
    if share > args.max_slvt_pct:
        print(f"FAIL SLVT share {share:.2f} % is over {args.max_slvt_pct:g} %")
        return 1
    print(f"PASS SLVT share {share:.2f} %, limit {args.max_slvt_pct:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
