#!/usr/bin/env python3
"""Moves one pin by one track in a copy of a DEF and expects the floorplan check to fail on that pin alone."""
import argparse
import os
import re
import subprocess
import sys


def run_check(command, def_file, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + ["--def", def_file], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty DEF and the logs")
    parser.add_argument("--pin", default="clk", help="pin to move")
    parser.add_argument("--step", type=int, default=144, help="how far to move it along its edge, in DEF units")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's command, without --def")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    if not command:
        parser.error("give the check's command after --")
    os.makedirs(args.out, exist_ok=True)

    # The pin's place is moved along the edge, in the PINS section only.
    faulty = os.path.join(args.out, "moved_pin.def")
    place = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    inside = False
    current = None
    moved = 0
    with open(args.def_file) as source, open(faulty, "w") as target:
        for line in source:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    current = words[1]
                if current == args.pin:
                    def shift(match):
                        x, y = int(match.group(2)), int(match.group(3))
                        return f"{match.group(1)}{x + args.step} {y}{match.group(4)}"
                    line, count = place.subn(shift, line)
                    moved += count
            target.write(line)
    if moved != 1:
        print(f"FAIL pin {args.pin} placed {moved} times in {args.def_file}, not once")
        return 1

    status, lines = run_check(command, args.def_file, os.path.join(args.out, "as_is.log"))
    if status != 0:
        print(f"FAIL the check fails on {args.def_file} as it is; see {args.out}/as_is.log")
        return 1
    status, lines = run_check(command, faulty, os.path.join(args.out, "moved_pin.log"))
    named = [line for line in lines if line.startswith("FAIL") and f"pin {args.pin}:" in line]
    others = [line for line in lines if line.startswith("FAIL") and "pin " in line and f"pin {args.pin}:" not in line]
    for line in named:
        print(line)
    if status == 0 or not named or others:
        print(f"FAIL the check did not fail on pin {args.pin} alone, moved {args.step} units; see {args.out}/moved_pin.log")
        return 1
    print(f"PIN FAULT PASS: the check passes {args.def_file} and fails it with {args.pin} moved by {args.step} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
