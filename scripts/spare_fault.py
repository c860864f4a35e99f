#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from spare_list import cell_lefs, classify, pin_directions, read_def, TIE_KIND, TIE_NET


def run_check(command, def_file, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + ["--def", def_file], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(
        description="Unties one input of a free spare in a copy of a DEF and expects the check to fail on it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty DEF and the logs")
    parser.add_argument("--spare", help="free spare to break, the first by name unless given")
    parser.add_argument("--pin", help="its input to untie, the first in the LEF unless given")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's command, without --def")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    if not command:
        parser.error("give the check's command after --")
    os.makedirs(args.out, exist_ok=True)

    # FAULT
    _, components, masters, nets = read_def(args.def_file)
    directions = pin_directions(cell_lefs(args.platform))
    spares, faults = classify(masters, nets, directions)
    free = sorted(name for name, spare in spares.items() if spare["free"] and spare["kind"] != TIE_KIND)
    if not free:
        print(f"FAIL no free spare to break in {args.def_file}")
        return 1
    if faults:
        print(f"FAIL {args.def_file} has {len(faults)} spare faults before the change, such as {faults[0]}")
        return 1
    spare = args.spare or free[0]
    if spare not in free:
        print(f"FAIL {spare} is no free spare in {args.def_file}")
        return 1
    inputs = [pin for pin, way in directions[components[spare]["master"]].items() if way == "INPUT"]
    pin = args.pin or inputs[0]
    if pin not in inputs:
        print(f"FAIL {spare} has no input {pin}")
        return 1
    tie_net = TIE_NET.format(island=spares[spare]["island"])

    # The connection is cut from the tie net's list and from nothing else.
    faulty = os.path.join(args.out, "untied.def")
    connection = re.compile(r" ?\( " + re.escape(spare) + " " + re.escape(pin) + r" \)")
    inside = False
    net = None
    cut = 0
    with open(args.def_file) as source, open(faulty, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                if net == tie_net:
                    line, count = connection.subn("", line)
                    cut += count
                if line.rstrip().endswith(";"):
                    net = None
            target.write(line)
    if cut != 1:
        print(f"FAIL {spare} {pin} found {cut} times on {tie_net}, not once")
        return 1
    expected = f"FAIL spare {spare} pin {pin} is unconnected, not on its island's tie net {tie_net}"
    print(f"SPARE FAULT {spare} pin {pin} untied from {tie_net} in {faulty}")

    # CHECKS
    status, _ = run_check(command, args.def_file, os.path.join(args.out, "unchanged.log"))
    clean = status == 0
    print(f"{'PASS' if clean else 'FAIL'} the check passes the unchanged DEF (exit {status})")
    status, lines = run_check(command, faulty, os.path.join(args.out, "untied.log"))
    caught = status != 0 and expected in lines
    print(f"{'PASS' if caught else 'FAIL'} the check fails the untied DEF (exit {status})"
          + (f" with: {expected}" if caught else f", expected: {expected}"))
    return 0 if clean and caught else 1


if __name__ == "__main__":
    sys.exit(main())
