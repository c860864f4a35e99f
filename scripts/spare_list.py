#!/usr/bin/env python3
import argparse
import os
import re
import sys

PREFIX = "spare_"
SPARE = re.compile(r"(spare_\d+_\d+)_([a-z]+\d*)$")
TIE_KIND = "tie"
TIE_NET = "{island}_tie_lo"


def cell_lefs(platform):
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


def pin_directions(paths):
    """INPUT or OUTPUT of every signal pin, by master."""
    directions = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    directions[name] = {}
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] in ("INPUT", "OUTPUT"):
                    directions[name][pin] = words[1]
    return directions


def net_connections(lines):
    """Name and connections of every regular net, without the wiring of a routed DEF."""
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
            head = re.split(r"(?:^| )[+;]", " ".join(words), maxsplit=1)
            connections.append(head[0])
            if len(head) > 1:
                yield name, re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
                wired = True
        if line.rstrip().endswith(";"):
            name = None
    raise SystemExit("spares: the DEF has no complete NETS section")


def read_def(path):
    """Units, the placement of every spare, the master of every component, and every net that touches a
    spare, from a DEF."""
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    components = {}
    masters = {}
    inside = False
    statement = ""
    for line in lines:
        if units is None and line.startswith("UNITS "):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3:
                continue
            masters[words[1]] = words[2]
            if not words[1].startswith(PREFIX):
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
    if units is None or not inside:
        raise SystemExit(f"spares: {path} lacks units or components")
    nets = {}
    for name, connections in net_connections(lines):
        if name.startswith(PREFIX) or any(owner.startswith(PREFIX) for owner, _ in connections):
            nets[name] = connections
    return units, components, masters, nets


def classify(masters, nets, directions):
    """Free or used for every spare among the components in masters, and the faults of their wiring. nets
    must hold every net that touches a spare."""
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner.startswith(PREFIX):
                pin_net[(owner, pin)] = net

    def loads(net, owner, pin):
        return [c for c in nets.get(net, []) if c != (owner, pin)]

    spares = {}
    faults = []
    for name, master in sorted(masters.items()):
        if not name.startswith(PREFIX):
            continue
        if master not in directions:
            raise SystemExit(f"spares: no LEF pins for {master} of {name}")
        match = SPARE.match(name)
        island = match.group(1) if match else None
        kind = match.group(2) if match else None
        tie_net = TIE_NET.format(island=island) if island else None
        inputs = [pin for pin, way in directions[master].items() if way == "INPUT"]
        outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
        driven = [pin for pin in outputs if pin_net.get((name, pin)) and loads(pin_net[(name, pin)], name, pin)]
        untied = [(pin, pin_net.get((name, pin))) for pin in inputs if pin_net.get((name, pin)) != tie_net]
        spares[name] = {"master": master, "island": island, "kind": kind, "free": False}
        if island is None:
            faults.append(f"{name}: not named {PREFIX}CC_LL_kind, so it belongs to no island")
            continue
        if kind == TIE_KIND:
            continue

        # A spare that drives nothing is meant to be free, so each input off the tie net is a fault.
        if not driven:
            spares[name]["free"] = not untied
            for pin, net in untied:
                where = f"on net {net}" if net else "unconnected"
                faults.append(f"{name} pin {pin} is {where}, not on its island's tie net {tie_net}")
        else:
            for pin, net in untied:
                if net is None:
                    faults.append(f"{name} pin {pin} is unconnected, and the spare is used")

    # TIE CELLS
    # A tie cell is free while its net feeds free spares of its own island only.
    for name, spare in spares.items():
        if spare["kind"] != TIE_KIND:
            continue
        tie_net = TIE_NET.format(island=spare["island"])
        outputs = [pin for pin, way in directions[spare["master"]].items() if way == "OUTPUT"]
        on_net = [pin for pin in outputs if pin_net.get((name, pin)) == tie_net]
        if on_net:
            spare["free"] = all(owner in spares and spares[owner]["free"] and spares[owner]["island"] == spare["island"]
                                for owner, _ in loads(tie_net, name, on_net[0]))

    # TIE NETS
    islands = {spare["island"] for spare in spares.values() if spare["free"] and spare["kind"] != TIE_KIND}
    for island in sorted(islands):
        tie_net = TIE_NET.format(island=island)
        tie = f"{island}_{TIE_KIND}"
        drivers = [(owner, pin) for owner, pin in nets.get(tie_net, [])
                   if owner != "PIN" and directions.get(masters.get(owner, ""), {}).get(pin) == "OUTPUT"]
        ports = [pin for owner, pin in nets.get(tie_net, []) if owner == "PIN"]
        if tie not in masters:
            faults.append(f"{island}: no tie cell {tie}")
        if tie_net not in nets:
            faults.append(f"{island}: no tie net {tie_net}")
        elif len(drivers) != 1 or drivers[0][0] != tie:
            named = ", ".join(f"{owner} {pin}" for owner, pin in drivers) or "nothing"
            faults.append(f"{island}: tie net {tie_net} is driven by {named}, not by {tie} alone")
        if ports:
            faults.append(f"{island}: tie net {tie_net} reaches port {ports[0]}")
    return spares, faults


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a DEF, free or used.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    units, components, masters, nets = read_def(args.def_file)
    if not components:
        raise SystemExit(f"spares: no {PREFIX}* cells in {args.def_file}")
    unplaced = [name for name, cell in components.items() if cell["x"] is None]
    if unplaced:
        raise SystemExit(f"spares: {len(unplaced)} spares unplaced, such as {unplaced[0]}")
    spares, faults = classify(masters, nets, pin_directions(cell_lefs(args.platform)))
    # A miswired spare would be listed as used, so no list is written.
    if faults:
        for fault in faults:
            print(f"FAIL spare {fault}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    free = sum(spare["free"] for spare in spares.values())
    islands = len({spare["island"] for spare in spares.values()})
    with open(args.out, "w") as handle:
        handle.write(f"# Spare cells of {args.def_file}, generated by scripts/spare_list.py: instance, master, "
                     f"lower-left corner x and y in um, and free or used\n")
        handle.write(f"# {len(spares)} spares on {islands} islands, {free} free and {len(spares) - free} used\n")
        for name in sorted(spares):
            cell = components[name]
            handle.write(f"{name} {cell['master']} {cell['x'] / units:.3f} {cell['y'] / units:.3f} "
                         f"{'free' if spares[name]['free'] else 'used'}\n")
    print(f"SPARES {len(spares)} on {islands} islands, {free} free and {len(spares) - free} used, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
