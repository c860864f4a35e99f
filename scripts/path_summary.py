#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v])\s+(\S+)(?:\s+\(([^)]*)\))?\s*$")
NOTE_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)(?:[\^v]\s+)?([a-z].*)$")
MACRO_CELL = re.compile(r"^fakeram")


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.MULTILINE)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def point_name(block, key):
    match = re.search(rf"^{key}: (\S+)(?:\s+\(([^)]*)\))?", block, re.MULTILINE)
    if not match:
        raise ReportError(f"no {key.lower()} line")
    kind = match.group(2)
    if kind is None:
        follow = re.search(rf"^{key}: \S+\s*\n\s+\(([^)]*)\)", block, re.MULTILINE)
        kind = follow.group(1) if follow else ""
    return match.group(1), kind


def parse_path(block, scale):
    start, start_kind = point_name(block, "Startpoint")
    end, _ = point_name(block, "Endpoint")
    lines = block.splitlines()

    # Column layout from the header line above the first dashes
    header_index = next((i for i, line in enumerate(lines) if line.split()[:1] and "Delay" in line and "Time" in line), None)
    if header_index is None:
        raise ReportError("no column header")
    columns = lines[header_index].split()
    if "Delay" not in columns or "Time" not in columns:
        raise ReportError("no Delay and Time columns")
    has_fanout = "Fanout" in columns

    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None:
        raise ReportError("no data arrival time line")
    arrival = float(lines[arrival_index].split()[0]) * scale
    slack_line = next((line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if slack_line is None:
        raise ReportError("no slack line")
    slack = float(slack_line.split()[0]) * scale

    # Data arrival lines in report order
    split = {"clock": 0.0, "input_delay": 0.0, "register_c2q": 0.0, "macro_c2q": 0.0, "cell": 0.0, "wire": 0.0}
    depth = 0
    inner_inputs = 0
    launched = False
    start_instance = start.rsplit("/", 1)[0] if "/" in start else start
    table = lines[header_index + 2:arrival_index]
    for index, line in enumerate(table):
        if not line.strip():
            continue
        pin_match = PIN_LINE.match(line)
        note_match = NOTE_LINE.match(line)
        if pin_match:
            numbers = [float(value) for value in pin_match.group(1).split()]
            delay = numbers[-2] * scale
            pin = pin_match.group(3)
            cell = pin_match.group(4) or ""
            is_output = has_fanout and len(numbers) == len(columns) - 1
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if not launched:
                if cell == "in" and pin == start:
                    split["input_delay"] += delay
                    launched = True
                elif instance == start_instance and is_output:
                    split["macro_c2q" if MACRO_CELL.match(cell) else "register_c2q"] += delay
                    launched = True
                else:
                    split["clock"] += delay
                continue
            if is_output:
                split["cell"] += delay
                depth += 1
            else:
                split["wire"] += delay
                if index != len(table) - 1 and pin != end and not pin.startswith(end + "/"):
                    inner_inputs += 1
        elif note_match:
            delay = float(note_match.group(1).split()[0]) * scale
            note = note_match.group(2)
            if note.startswith("input external delay"):
                split["input_delay"] += delay
            elif note.startswith("clock") or note.startswith("time given to startpoint"):
                split["clock"] += delay
            else:
                raise ReportError(f"unknown line in the data arrival: {line.strip()}")
        else:
            raise ReportError(f"unparsed line in the data arrival: {line.strip()}")
    if not launched:
        raise ReportError(f"the startpoint {start} is not on its own path")

    total = sum(split.values())
    if abs(total - arrival) > 0.002 * scale * len(table) + 1e-9:
        raise ReportError(f"the parts add to {total:.1f} ps against an arrival of {arrival:.1f} ps")
    return {"start": start, "start_kind": start_kind, "end": end, "slack": slack, "arrival": arrival,
            "depth": depth, "inner_inputs": inner_inputs, **split}


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a timing report, with their depth and arrival split.")
    parser.add_argument("report", help="report_checks text")
    parser.add_argument("--paths", type=int, default=5, help="how many of the worst paths to print")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the report")
    args = parser.parse_args()

    scale = 1000.0 if args.unit == "ns" else 1.0
    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"path_summary: {error}", file=sys.stderr)
        return 1
    blocks = split_paths(text)
    if not blocks:
        print(f"path_summary: no path in {args.report}", file=sys.stderr)
        return 1
    paths = []
    for number, block in enumerate(blocks, 1):
        try:
            paths.append(parse_path(block, scale))
        except (ReportError, ValueError, IndexError) as error:
            print(f"path_summary: path {number} of {args.report}: {error}", file=sys.stderr)
            return 1

    paths.sort(key=lambda path: path["slack"])
    print(f"{args.report}: {len(paths)} paths, the {min(args.paths, len(paths))} worst (ps)")
    print(f"{'slack':>7} {'depth':>5} {'clock':>6} {'in_dly':>6} {'reg_cq':>6} {'sram_cq':>7} {'cells':>6} "
          f"{'wires':>6} {'arrival':>7}  startpoint -> endpoint")
    for path in paths[:args.paths]:
        print(f"{path['slack']:7.1f} {path['depth']:5d} {path['clock']:6.1f} {path['input_delay']:6.1f} "
              f"{path['register_c2q']:6.1f} {path['macro_c2q']:7.1f} {path['cell']:6.1f} {path['wire']:6.1f} "
              f"{path['arrival']:7.1f}  {path['start']} -> {path['end']}")
    if all(path["inner_inputs"] == 0 for path in paths[:args.paths]):
        print("The report leaves out the input pins inside the path, so each cell's delay includes the wire "
              "before it and the wire column holds only the endpoint's net.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
