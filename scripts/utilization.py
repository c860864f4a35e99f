#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import spare_list

FILL = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"TAPCELL\w*_ASAP7_75t_\w+$")


def read_lefs(paths):
    """Sizes of the sites, cells and macros, and which masters are macros."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                    name = words[1]
                elif name and words[0:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif name and words[0:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


def read_frozen_outline(settings):
    """The frozen die and core, {x0 y0 x1 y1} in um, as the layout scripts see them."""
    env = dict(os.environ)
    for name in ("PLATFORM_DIR", "FLOW_DIR", "FLOW_BUILD"):
        env.setdefault(name, ".")
    script = (f"source {{{settings}}}\n"
              "foreach name {die_outline core_outline site_name} {\n"
              "  if {[info exists $name]} { puts \"$name [set $name]\" }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"utilization: {settings} does not load: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.split()
    return values


def read_def(path):
    units = None
    die = None
    rows = []
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"utilization: the die is no rectangle: {line.strip()}")
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                masters.append((words[1], words[2]))
    if units is None or die is None or not rows or not masters:
        raise SystemExit(f"utilization: {path} lacks units, die, rows or components")
    return units, die, rows, masters


def main():
    parser = argparse.ArgumentParser(description="Utilization of the frozen outline, from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lefs)
    units, die, rows, masters = read_def(args.def_file)
    failures = []

    # Free spares take their area apart from the cells, and used ones count as cells.
    _, _, cell_masters, spare_nets = spare_list.read_def(args.def_file)
    spares, _ = spare_list.classify(cell_masters, spare_nets, spare_list.pin_directions(args.lefs))
    free = {name for name, spare in spares.items() if spare["free"]}

    # CORE
    # The core is the rows' bounding box, as the database has it.
    core_x0 = min(x for _, x, _, _, _, _, _ in rows)
    core_y0 = min(y for _, _, y, _, _, _, _ in rows)
    core_x1 = max(x + columns * step for _, x, _, columns, _, step, _ in rows)
    core_y1 = max(y + count * round(sizes[site][1] * units) for site, _, y, _, count, _, _ in rows)
    core = (core_x0, core_y0, core_x1, core_y1)
    site_width = sizes[rows[0][0]][0]

    # OUTLINE
    def um(box):
        return " ".join(f"{value / units:.3f}" for value in box)

    print(f"die  {um(die)} um")
    print(f"core {um(core)} um")
    frozen = read_frozen_outline(args.settings)
    for name, box in (("die_outline", die), ("core_outline", core)):
        if name not in frozen:
            failures.append(f"{args.settings} records no frozen outline ({name})")
            continue
        want = tuple(round(float(value) * units) for value in frozen[name])
        if want != box:
            failures.append(f"{name.replace('_outline', '')} {um(box)} um differs from the frozen {um(want)} um")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    off = width - args.aspect * height
    print(f"aspect {width / height:.4f}, width {off:+.3f} um from {args.aspect:g} times the height")
    if abs(off) > site_width + 1e-9:
        failures.append(f"aspect {width / height:.4f}: the width is {off:+.3f} um from {args.aspect:g} times "
                        f"the height, more than one site ({site_width} um)")

    # UTILIZATION
    # Logic cells, taps and macros count; fill and decap only take up what is left.
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "spares": 0.0}
    for name, master in masters:
        if master not in sizes:
            raise SystemExit(f"utilization: no LEF size for {master}")
        if FILL.match(master):
            continue
        kind = ("spares" if name in free else "macros" if master in blocks else "taps" if TAP.match(master)
                else "cells")
        area[kind] += sizes[master][0] * sizes[master][1]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    used = area["cells"] + area["taps"] + area["macros"]
    print(f"utilization ({area['cells']:.1f} cells + {area['taps']:.1f} taps + {area['macros']:.1f} macros)"
          f" / {core_area:.1f} um2 core = {100 * used / core_area:.2f} %")
    print(f"spares {len(free)} free cells, {area['spares']:.1f} um2 or {100 * area['spares'] / core_area:.2f} %"
          f" of the core, {100 * (used + area['spares']) / core_area:.2f} % with them;"
          f" {len(spares) - len(free)} used spares are among the cells")

    for failure in failures:
        print("FAIL " + failure)
    if not failures:
        print("PASS outline as frozen, aspect within one site")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
