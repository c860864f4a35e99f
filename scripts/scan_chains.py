#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from spare_list import SPARE, TIE_NET

SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")
SCAN_FLOP_INPUTS = ("D", "SI", "SE", "CLK")


def read_netlist(path):
    """Ports, and every instance with its master and pin connections, of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise SystemExit(f"scan chains: no module in {path}")
    body = text[text.index(";", header.end()) + 1:text.index("endmodule", header.end())]
    outputs = set()
    inputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            names = [name] if high is None else [
                f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (outputs if kind == "output" else inputs).update(names)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"scan chains: assign statements are not followed: {statement[:80]}")
        if statement.startswith("wire") or not statement:
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if not instance:
            raise SystemExit(f"scan chains: unparsed statement: {statement[:80]}")
        master, name, pins = instance.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if net and not net.startswith("{"):
                connections[pin] = net
        instances[name] = (master, connections)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", help="file of the simulator's plusargs, written here")
    parser.add_argument("--order", help="file of each chain's flop order for pattern generation, written here")
    args = parser.parse_args()
    if not args.plusargs and not args.order:
        parser.error("give --plusargs, --order or both")

    inputs, outputs, instances = read_netlist(args.netlist)
    readers = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if SCAN_FLOP.match(master) and pin == "SI":
                readers[net].append(("flop", name))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                readers[net].append(("buffer", name))
    # A free spare flop, every input on its island's tie net and its output unread, is on no chain.
    users = defaultdict(int)
    for master, connections in instances.values():
        for net in connections.values():
            users[net] += 1

    def free_spare(name, connections):
        match = SPARE.match(name)
        if not match:
            return False
        tie_net = TIE_NET.format(island=match.group(1))
        driven = [net for pin, net in connections.items() if pin not in SCAN_FLOP_INPUTS]
        return (all(connections.get(pin) == tie_net for pin in SCAN_FLOP_INPUTS)
                and all(users[net] == 1 and net not in inputs | outputs for net in driven))

    all_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    free_spares = {name for name in all_flops if free_spare(name, instances[name][1])}
    used_spares = {name for name in all_flops - free_spares if SPARE.match(name)}
    scan_flops = all_flops - free_spares
    if not scan_flops:
        raise SystemExit("scan chains: the netlist holds no scan flop")

    # Each net reaches one scan input, or a scan output port, through buffers and inverters only.
    def next_stop(net):
        stops = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in outputs and re.fullmatch(re.escape(args.scan_out) + r"\[\d+\]", net):
                stops.append(("port", net, inversions))
            for kind, name in readers[net]:
                if kind == "flop":
                    stops.append(("flop", name, inversions))
                else:
                    master, connections = instances[name]
                    if "Y" in connections:
                        pending.append((connections["Y"], inversions + bool(INVERTER.match(master))))
        return stops

    failures = []
    on_chain = {}
    order = []
    with open(args.plusargs or os.devnull, "w") as plusargs:
        print("chain flops inverters inversions end")
        for chain in range(args.chains):
            port = f"{args.scan_in}[{chain}]"
            if port not in inputs:
                failures.append(f"chain {chain}: no input port {port}")
                continue
            net = port
            flops = 0
            inverters = 0
            end = None
            while end is None:
                stops = next_stop(net)
                if len(stops) != 1:
                    where = "nothing" if not stops else ", ".join(name for _, name, _ in stops[:3])
                    failures.append(f"chain {chain}: after {flops} flops net {net} reaches {where}")
                    break
                kind, name, inversions = stops[0]
                inverters += inversions
                if kind == "port":
                    end = name
                    break
                if name in on_chain:
                    failures.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                    break
                on_chain[name] = chain
                order.append((chain, flops, name, flops + inverters))
                flops += 1
                net = instances[name][1].get("QN")
                if net is None:
                    failures.append(f"chain {chain}: {name} has no QN net")
                    break
            if end is None:
                continue
            if end != f"{args.scan_out}[{chain}]":
                failures.append(f"chain {chain}: ends at {end}")
            # Each SDFH flop gives only QN, so it inverts what it shifts.
            total = flops + inverters
            print(f"{chain} {flops} {inverters} {total} {end}")
            plusargs.write(f"+scan_length{chain}={flops}\n+scan_inversions{chain}={total}\n")
        plusargs.write(f"+scan_chains={args.chains}\n")

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        failures.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {args.chains} chains")
    print(f"{len(free_spares)} free spare flops left out, {len(used_spares)} used spare flops among the scan flops")

    if args.order:
        failures += write_order(args, inputs, instances, order, failures)
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


def clock_sources(inputs, instances):
    """Follows every clock pin back through buffers, inverters and clock gates to an input port."""
    drivers = {}
    for name, (master, connections) in instances.items():
        if BUFFER.match(master) or INVERTER.match(master):
            if "Y" in connections:
                drivers[connections["Y"]] = connections.get("A")
        elif CLOCK_GATE.match(master):
            if "GCLK" in connections:
                drivers[connections["GCLK"]] = connections.get("CLK")

    def source(net):
        seen = set()
        while net is not None and net not in seen:
            if net in inputs:
                return net
            seen.add(net)
            net = drivers.get(net)
        return None

    return source


def write_order(args, inputs, instances, order, failures):
    problems = []
    lines = []
    if not failures:
        source = clock_sources(inputs, instances)
        unclocked = []
        for chain, position, name, inversions in order:
            clock_net = instances[name][1].get("CLK")
            clock = source(clock_net)
            if clock is None:
                unclocked.append(f"{name} (CLK net {clock_net})")
            polarity = "true" if inversions % 2 == 0 else "inverted"
            lines.append(f"{chain} {position} {name} {clock} {inversions} {polarity}\n")
        if unclocked:
            problems.append(f"{len(unclocked)} scan flops reach no clock port through the clock tree, "
                            f"such as {unclocked[0]}")

    # A partial order would mislead pattern generation, so an earlier file goes too.
    if failures or problems:
        if os.path.exists(args.order):
            os.remove(args.order)
        return problems + [f"{args.order} not written"]

    with open(args.order, "w") as handle:
        handle.write(
            f"# chain position instance clock si_inversions polarity, generated by scripts/scan_chains.py from "
            f"{args.netlist}: position 0 is next to scan_in, si_inversions counts the inverters and flops between "
            f"scan_in and the flop's SI pin (every SDFH flop inverts), and polarity is true when that count is "
            f"even, so the flop holds the value shifted in at scan_in, and inverted when it is odd\n")
        handle.writelines(lines)
    print(f"{len(lines)} flops written to {args.order}")
    return []


if __name__ == "__main__":
    sys.exit(main())
