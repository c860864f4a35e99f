#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")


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
    parser.add_argument("--plusargs", required=True, help="file of the simulator's plusargs, written here")
    args = parser.parse_args()

    inputs, outputs, instances = read_netlist(args.netlist)
    readers = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if SCAN_FLOP.match(master) and pin == "SI":
                readers[net].append(("flop", name))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                readers[net].append(("buffer", name))
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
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
    with open(args.plusargs, "w") as plusargs:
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
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
