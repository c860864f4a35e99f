#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

from spare_list import classify as classify_spares

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
MACRO_COUNTS = {"fakeram7_256x32": 8, "fakeram_256x64": 1, "fakeram_256x128": 6}
SIDES = {
    "west": [r"s_axis_\w+"],
    "east": [r"m_axis_\w+"],
    "north": [r"fail_\w+", r"clk", r"rst_n"],
    "south": [r"ring_\w+", r"scan_\w+"],
}
CENTRE_PORTS = ["clk", "rst_n"]
CENTRE_TOLERANCE = 0.05  # share of the die width
SCAN_CHAINS = 16
RING_CHAIN = 15
SETTINGS = ["core_utilization", "die_aspect", "macro_halo_x", "macro_halo_y", "channel_min_width",
            "signal_layers", "clock_layers", "pin_layer_horizontal", "pin_layer_vertical",
            "scan_chain_count", "ring_chain", "core_clock", "ring_clock", "async_inputs",
            "protection_pattern", "adjacency_pattern", "repair_pattern", "site_name"]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures.append(what)


def read_settings(path):
    """Sources the settings in tclsh, so the values are those the layout scripts see."""
    env = dict(os.environ)
    for name in ("PLATFORM_DIR", "FLOW_DIR", "FLOW_BUILD"):
        env.setdefault(name, ".")
    script = f"source {{{path}}}\n" + "".join(
        f"puts [list {name} [set {name}]]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: the settings do not load: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise SystemExit(f"check_floorplan: settings without {', '.join(missing)}")
    return values


def read_lefs(paths):
    """Sizes, classes and pin directions of the cells and macros."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    masters["site " + site] = {"size": (float(words[1]), float(words[3])), "class": "SITE",
                                               "pins": {}}
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
    return masters


def def_statements(lines, section):
    """Statements of one DEF section, each joined up to its semicolon."""
    inside = False
    statement = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            return
        if inside:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "rows": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4])))
        elif words[0] == "COMPONENTS":
            break
    for statement in def_statements(lines, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in def_statements(lines, "PINS"):
        words = statement.split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        orient = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\w+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(n) for n in layer.groups()[1:]) if layer else None,
            "orient": orient.group(1) if orient else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement,
        }
    for name, connections in def_net_connections(lines):
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def def_net_connections(lines):
    """Name and connection list of every regular net, without the wiring of a routed DEF."""
    inside = False
    name = None
    for line in lines:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            return
        words = line.split()
        if name is None:
            if not words or words[0] != "-":
                continue
            name = words[1]
            words = words[2:]
            connections = []
            wired = False
        if not wired:
            # The connections end at the first property, before any wiring and its coordinates.
            head = re.split(r"(?:^| )[+;]", " ".join(words), maxsplit=1)
            connections.append(head[0])
            if len(head) > 1:
                yield name, " ".join(connections)
                wired = True
        if line.rstrip().endswith(";"):
            name = None
    raise SystemExit("check_floorplan: the DEF has no complete NETS section")


def read_netlist_area(path, masters):
    """Cell area of the synthesized netlist, by the LEF sizes."""
    area = 0.0
    cells = 0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                if masters[match.group(1)]["class"].startswith("BLOCK"):
                    continue
                area += width * height
                cells += 1
    return cells, area


def plain(name):
    return name.replace("\\", "")


def indexes(name):
    name = re.sub(r"^[^./]*[./]", "", plain(name))
    name = re.sub(r"\d+x\d+", "", name)
    return [int(n) for n in re.findall(r"\d+", name)]


def bus_order(pins, base):
    bits = []
    for name in pins:
        if name == base:
            bits.append((0, name))
        else:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
            if match:
                bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/molokai.limits.toml")
    parser.add_argument("--max-chain-spread", type=int, default=1,
                        help="most flops by which the chains of one clock may differ")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--frozen-def",
                        help="layout whose die, pins and macros this one must keep, as a later grade in the same "
                             "slot does; the starting utilization is then reported, not held to its target")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{master}.lef") for master in MACRO_COUNTS]
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    report = Report()
    units = design["units"]
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]

    # Free spares stay out of every figure below but their own, and used ones count as design cells.
    spares, spare_faults = classify_spares({name: c["master"] for name, c in components.items()}, nets,
                                           {name: master["pins"] for name, master in masters.items()})
    free_spares = {name for name, spare in spares.items() if spare["free"]}

    # SETTINGS
    report.check(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-9,
                 f"settings: starting utilization {settings['core_utilization']} is {UTILIZATION}")
    report.check(abs(float(settings["die_aspect"]) - ASPECT) < 1e-9,
                 f"settings: outline aspect {settings['die_aspect']} is {ASPECT}")
    top_layer = layer_number(limits["routing"]["top_layer"])
    for name in ("signal_layers", "clock_layers"):
        highest = max(layer_number(layer) for layer in settings[name].split("-"))
        report.check(highest <= top_layer,
                     f"settings: {name} {settings[name]} stay at or below {limits['routing']['top_layer']}")
    report.check(int(settings["scan_chain_count"]) == SCAN_CHAINS and int(settings["ring_chain"]) == RING_CHAIN,
                 f"settings: {SCAN_CHAINS} scan chains, ring clock on chain {RING_CHAIN}")

    # OUTLINE AND UTILIZATION
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = die_width / die_height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline: {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f}")
    rows = design["rows"]
    if not rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    core_lx = min(x for _, x, _ in rows)
    core_ly = min(y for _, _, y in rows)
    core_ux = die[2] - core_lx
    core_uy = die[3] - core_ly
    core_area = (core_ux - core_lx) * (core_uy - core_ly) / units ** 2
    macro_area = sum(masters[m]["size"][0] * masters[m]["size"][1] * count
                     for m, count in MACRO_COUNTS.items())
    cells, cell_area = read_netlist_area(args.netlist, masters)
    if cells == 0:
        raise SystemExit("check_floorplan: no cells read from the netlist")
    utilization = (cell_area + macro_area) / core_area
    if args.frozen_def:
        print(f"INFO utilization: ({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {100 * utilization:.2f} %"
              f" from the synthesized netlist, in the frozen die")
    else:
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization: ({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {100 * utilization:.2f} %"
                     f" from the synthesized netlist")
    # Fill cells of a routed DEF are left out, so the figure compares with the placed one.
    def area_of(cell):
        width, height = masters[cell["master"]]["size"]
        return width * height

    placed = [c for name, c in components.items()
              if c["master"] in masters and masters[c["master"]]["class"] != "CORE SPACER" and name not in free_spares]
    placed_area = sum(area_of(c) for c in placed)
    print(f"INFO placed utilization {100 * placed_area / core_area:.2f} %, {len(placed)} instances"
          f" and {len(components) - len(placed) - len(free_spares)} fill cells")
    if spares:
        free_area = sum(area_of(components[name]) for name in free_spares)
        print(f"INFO free spares {100 * free_area / core_area:.2f} %, {len(free_spares)} instances of"
              f" {free_area:.1f} um2, besides the placed figure; {len(spares) - len(free_spares)} used spares"
              f" are in it")

    # MACROS
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    counts = defaultdict(int)
    for macro in macros.values():
        counts[macro["master"]] += 1
    report.check(dict(counts) == MACRO_COUNTS, f"macros: {dict(counts)}")
    site_width, row_height = (round(v * units) for v in masters["site " + settings["site_name"]]["size"])
    for name, macro in macros.items():
        width, height = (round(v * units) for v in masters[macro["master"]]["size"])
        report.check(macro["status"] == "FIXED" and macro["orient"] in ("N", "FN"),
                     f"macro {plain(name)}: {macro['status']} {macro['orient']} (R0 or MY, fixed)")
        on_grid = (macro["x"] - core_lx) % site_width == 0 and (macro["y"] - core_ly) % row_height == 0
        report.check(on_grid, f"macro {plain(name)}: on the placement grid")
        inside = (core_lx <= macro["x"] and macro["x"] + width <= core_ux
                  and core_ly <= macro["y"] and macro["y"] + height <= core_uy)
        report.check(inside, f"macro {plain(name)}: inside the core")
    repair = [(n, m) for n, m in macros.items() if re.search(settings["repair_pattern"], plain(n))]
    for name, macro in repair:
        numbers = indexes(name)
        epoch = numbers[-2] if len(numbers) >= 2 else numbers[-1] // 3
        want = "FN" if epoch == 0 else "N"
        report.check(macro["orient"] == want, f"repair macro {plain(name)}: epoch {epoch} is {want}")

    # Every mirrored macro faces an unmirrored one across a channel at the same height.
    min_channel = float(settings["channel_min_width"]) * units
    for name, macro in macros.items():
        if macro["orient"] != "FN" or re.search(settings["adjacency_pattern"], plain(name)):
            continue
        width = round(masters[macro["master"]]["size"][0] * units)
        partners = [other for other_name, other in macros.items()
                    if other["orient"] == "N" and other["y"] == macro["y"]
                    and min_channel <= other["x"] - (macro["x"] + width) <= 3 * min_channel]
        report.check(len(partners) == 1, f"macro {plain(name)}: faces one R0 macro across its channel")

    # KEEP-OUTS
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)
    boxes = []
    for macro in macros.values():
        width, height = (round(v * units) for v in masters[macro["master"]]["size"])
        boxes.append((macro["x"] - halo_x, macro["y"] - halo_y, macro["x"] + width + halo_x,
                      macro["y"] + height + halo_y))
    intruders = []
    unplaced = []
    for name, cell in components.items():
        if name in macros:
            continue
        if cell["x"] is None:
            unplaced.append(name)
            continue
        width, height = (round(v * units) for v in masters[cell["master"]]["size"])
        for box in boxes:
            if (cell["x"] < box[2] and cell["x"] + width > box[0]
                    and cell["y"] < box[3] and cell["y"] + height > box[1]):
                intruders.append(name)
                break
    report.check(not unplaced, f"placement: {len(unplaced)} unplaced cells")
    report.check(not intruders, f"keep-outs: {len(intruders)} cells inside a macro halo"
                 + (f", such as {plain(intruders[0])}" if intruders else ""))

    # SPARE CELLS
    if not spares:
        print("INFO spares: none in this layout")
    else:
        islands = {spare["island"] for spare in spares.values()}
        flops = sum(1 for name in free_spares if re.match(r"SDF[HL]x", components[name]["master"]))
        print(f"INFO spares: {len(spares)} on {len(islands)} islands, {len(free_spares)} free ({flops} flops)"
              f" and {len(spares) - len(free_spares)} used")
        shown = 20
        for fault in spare_faults[:shown]:
            report.check(False, f"spare {fault}")
        if len(spare_faults) > shown:
            report.check(False, f"spares: {len(spare_faults) - shown} more faults")
        report.check(not spare_faults,
                     f"spares: every input of the {len(free_spares)} free spares on its island's tie net,"
                     f" driven by the island's tie cell")
        loose = [name for name in spares if components[name]["status"] != "FIXED"]
        report.check(not loose, f"spares: {len(spares) - len(loose)} of {len(spares)} FIXED"
                     + (f", not {loose[0]} ({components[loose[0]]['status']})" if loose else ""))

    # PINS
    centre = (die[0] + die[2]) / 2
    signal_pins = {name: pin for name, pin in pins.items() if not pin["special"]}
    for name, pin in signal_pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        side = [s for s, patterns in SIDES.items() if any(re.fullmatch(p, base) for p in patterns)]
        if len(side) != 1:
            report.check(False, f"pin {name}: no side is set for it")
            continue
        at = {"west": pin["x"] is not None and pin["x"] - die[0] < units,
              "east": pin["x"] is not None and die[2] - pin["x"] < units,
              "south": pin["y"] is not None and pin["y"] - die[1] < units,
              "north": pin["y"] is not None and die[3] - pin["y"] < units}
        if not at[side[0]]:
            report.check(False, f"pin {name}: not on the {side[0]} edge")
        number = layer_number(pin["layer"])
        if number is None or number > top_layer:
            report.check(False, f"pin {name}: on layer {pin['layer']}")
    report.check(all(signal_pins[p]["y"] is not None for p in signal_pins),
                 f"pins: {len(signal_pins)} signal pins placed")
    report.check(not [f for f in report.failures if f.startswith("pin ")],
                 "pins: every signal pin on its edge, on M1 to " + limits["routing"]["top_layer"])
    for name in CENTRE_PORTS:
        offset = abs(signal_pins[name]["x"] - centre) / (die[2] - die[0])
        report.check(offset <= CENTRE_TOLERANCE, f"pin {name}: {100 * offset:.1f} % of the width from the centre")
    first_macro = min(m["x"] for m in macros.values())
    south = [name for name in signal_pins if re.match(r"(ring_|scan_)", name)]
    report.check(all(signal_pins[name]["x"] < first_macro for name in south),
                 "pins: ring and scan pins in the ring corner, west of the macros")
    mismatched = 0
    for base in ("tdata", "tkeep", "tlast", "tuser", "tvalid", "tready"):
        west = bus_order(signal_pins, f"s_axis_{base}")
        east = bus_order(signal_pins, f"m_axis_{base}")
        if len(west) != len(east):
            mismatched += 1
            continue
        mismatched += sum(signal_pins[w]["y"] != signal_pins[e]["y"] for w, e in zip(west, east))
    report.check(mismatched == 0, f"pins: packet in and out in the same bit order, {mismatched} bits apart")
    supply_layers = {pin["layer"] for pin in pins.values() if pin["special"]}
    report.check(supply_layers == {limits["routing"]["top_supply_layer"]},
                 f"pins: supply pins on {sorted(supply_layers)}")

    # THE FROZEN SLOT
    # Die, core, every pin (name, direction, layer, shape, place and orientation, so sizes and order too) and
    # every macro's place and orientation as the frozen layout has them.
    if args.frozen_def:
        frozen = read_def(args.frozen_def)
        report.check(design["die"] == frozen["die"] and (core_lx, core_ly) == (min(x for _, x, _ in frozen["rows"]),
                     min(y for _, _, y in frozen["rows"])),
                     f"frozen slot: die {design['die']} and core origin as in {args.frozen_def}")
        keys = ("direction", "layer", "shape", "x", "y", "orient", "special")
        changed = []
        for name in sorted(set(pins) | set(frozen["pins"])):
            mine, theirs = pins.get(name), frozen["pins"].get(name)
            if mine is None or theirs is None:
                changed.append(f"pin {name}: {'missing here' if mine is None else 'not in the frozen layout'}")
            else:
                differ = [key for key in keys if mine[key] != theirs[key]]
                if differ:
                    changed.append(f"pin {name}: " + ", ".join(f"{key} {mine[key]} (frozen {theirs[key]})"
                                                              for key in differ))
        for line in changed[:10]:
            report.check(False, line)
        report.check(not changed, f"frozen slot: {len(pins)} pins as the frozen layout has them, {len(changed)} differ")
        frozen_macros = {name: c for name, c in frozen["components"].items() if c["master"] in MACRO_COUNTS}
        moved = sorted(name for name in set(macros) | set(frozen_macros)
                       if name not in macros or name not in frozen_macros
                       or (macros[name]["x"], macros[name]["y"], macros[name]["orient"])
                       != (frozen_macros[name]["x"], frozen_macros[name]["y"], frozen_macros[name]["orient"]))
        report.check(not moved, f"frozen slot: {len(macros)} macros where the frozen layout has them"
                     + (f", not {plain(moved[0])}" if moved else ""))

    # SCAN CHAINS
    pin_nets = {}
    drivers = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            if owner == "PIN":
                if signal_pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif masters.get(components[owner]["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
    readers = defaultdict(list)
    for net, connections in nets.items():
        for owner, pin in connections:
            if (owner, pin) != drivers.get(net):
                readers[net].append((owner, pin))

    def is_flop(owner):
        return owner != "PIN" and re.match(r"SDF[HL]x", components[owner]["master"])

    def is_repeater(owner):
        return owner != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", components[owner]["master"])

    def is_inverter(owner):
        return owner != "PIN" and re.match(r"(INV|CKINV)", components[owner]["master"])

    def source_of(net):
        """Driver of a net behind any buffers and inverters."""
        seen = 0
        while net in drivers and seen < 1000:
            owner, pin = drivers[net]
            if owner == "PIN" or not is_repeater(owner):
                return owner, pin
            net = pin_nets.get((owner, "A"))
            seen += 1
        return None, None

    def clock_of(flop):
        net = pin_nets.get((flop, "CLK"))
        for _ in range(1000):
            if net not in drivers:
                return None
            owner, pin = drivers[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((owner, "CLK"))
            elif is_repeater(owner):
                net = pin_nets.get((owner, "A"))
            else:
                return None
        return None

    flops = [name for name in components if is_flop(name) and name not in free_spares]
    clocks = {flop: clock_of(flop) for flop in flops}
    core_clock, ring_clock = settings["core_clock"], settings["ring_clock"]
    async_inputs = settings["async_inputs"].split()

    def first_sync_stage(flop):
        owner, pin = source_of(pin_nets.get((flop, "D")))
        if owner == "PIN":
            return pin in async_inputs
        return owner is not None and is_flop(owner) and clocks[owner] != clocks[flop]

    # The next scan input or scan output behind a net, through the port buffers, hold cells and other
    # repeaters that repair put there.
    def next_scan_point(net, index):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            here, inversions = pending.pop()
            if here in visited:
                continue
            visited.add(here)
            for owner, pin in readers.get(here, []):
                if owner == "PIN" and pin == f"scan_out[{index}]":
                    found.append((owner, pin, inversions))
                elif owner != "PIN" and pin == "SI" and is_flop(owner):
                    found.append((owner, pin, inversions))
                elif owner != "PIN" and pin == "A" and is_repeater(owner):
                    out = pin_nets.get((owner, "Y"))
                    if out:
                        pending.append((out, inversions + (1 if is_inverter(owner) else 0)))
        return found

    synchronizers = [flop for flop in flops if first_sync_stage(flop)]
    report.check(len(synchronizers) > 0,
                 f"scan: {len(synchronizers)} flops sample another clock or a reset pin (synchronizer first stages), such as "
                 + (plain(synchronizers[0]) if synchronizers else "none"))

    chained = set()
    lengths = {}
    for index in range(SCAN_CHAINS):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        chain = []
        inversions = 0
        end = None
        for _ in range(len(components) + 1):
            found = next_scan_point(net, index) if net else []
            if len(found) != 1:
                break
            owner, pin, passed = found[0]
            inversions += passed
            if owner == "PIN":
                end = pin
                break
            chain.append(owner)
            inversions += 1
            net = pin_nets.get((owner, "QN"))
        ok = end == f"scan_out[{index}]" and bool(chain)
        report.check(ok, f"scan chain {index}: {len(chain)} flops from scan_in to scan_out")
        if not ok:
            continue
        lengths[index] = len(chain)
        chained.update(chain)
        want = ring_clock if index == RING_CHAIN else core_clock
        strangers = [flop for flop in chain if clocks[flop] != want]
        report.check(not strangers, f"scan chain {index}: every flop on {want}"
                     + (f", not {plain(strangers[0])} on {clocks[strangers[0]]}" if strangers else ""))
        report.check(not first_sync_stage(chain[-1]),
                     f"scan chain {index}: ends on {plain(chain[-1])}, no synchronizer first stage")
        report.check(inversions % 2 == 0, f"scan chain {index}: {inversions} inversions, scan_out follows scan_in")
    unchained = sorted(set(flops) - chained)
    report.check(not unchained, f"scan: {len(chained)} of {len(flops)} scan flops on a chain"
                 + (f", not {plain(unchained[0])}" if unchained else ""))

    # CHAIN BALANCE
    for clock in (core_clock, ring_clock):
        group = [index for index in range(SCAN_CHAINS) if (index == RING_CHAIN) == (clock == ring_clock)]
        untraced = [str(index) for index in group if index not in lengths]
        traced = sorted((lengths[index], index) for index in group if index in lengths)
        what = (f"scan chains on {clock}: lengths differ by at most "
                + ("one flop" if args.max_chain_spread == 1 else f"{args.max_chain_spread} flops"))
        if untraced:
            report.check(False, f"{what}, chain {', '.join(untraced)} not traced")
            continue
        (shortest, first), (longest, last) = traced[0], traced[-1]
        report.check(longest - shortest <= args.max_chain_spread,
                     f"{what}, {shortest} (chain {first}) to {longest} (chain {last}) flops")
    report.check(all(clocks[flop] in (core_clock, ring_clock) for flop in flops),
                 f"scan: every scan flop clocked by {core_clock} or {ring_clock}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {len(report.failures)} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
