#!/usr/bin/env python3
import argparse
import math
import sys

SRAM_GROUPS = ("protection", "repair_epoch0", "repair_epoch1", "adjacency")
SRAM_KINDS = ("address", "write_data", "control")
CLASSES = [f"sram_{group}_{kind}" for group in SRAM_GROUPS for kind in SRAM_KINDS] + [
    "port_register",
    "scan_in",
    "clock_gate",
    "other_register",
    "output_port",
]
ENDPOINT_FIELDS = (
    "slack_estimate",
    "slack_routed",
    "launch_estimate",
    "launch_routed",
    "arrival_estimate",
    "arrival_routed",
    "required_estimate",
    "required_routed",
)
PERCENTILES = (0.1, 1.0, 5.0, 50.0)


class TableError(Exception):
    pass


def read_rows(path, width):
    """Yields (line number, fields) for every line that is neither blank nor a comment."""
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != width:
                raise TableError(f"{path}:{number}: {len(fields)} fields, {width} expected: {text}")
            yield number, fields


def parse_number(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{path}:{number}: not a number: {text}")
    if not math.isfinite(value):
        raise TableError(f"{path}:{number}: not a finite slack: {text}")
    return value


def read_endpoints(path):
    endpoints = {}
    for number, fields in read_rows(path, 2 + len(ENDPOINT_FIELDS)):
        name, endpoint_class = fields[:2]
        if endpoint_class not in CLASSES:
            raise TableError(f"{path}:{number}: unknown class {endpoint_class}")
        if name in endpoints:
            raise TableError(f"{path}:{number}: {name} listed twice")
        record = {"class": endpoint_class}
        for field, text in zip(ENDPOINT_FIELDS, fields[2:]):
            record[field] = parse_number(path, number, text)
        endpoints[name] = record
    if not endpoints:
        raise TableError(f"{path}: no endpoint")
    missing = [name for name in CLASSES if not any(record["class"] == name for record in endpoints.values())]
    if missing:
        raise TableError(f"{path}: no endpoint of class {', '.join(missing)}")
    return endpoints


def read_global(path, endpoints):
    slacks = {}
    for number, (name, text) in read_rows(path, 2):
        if name not in endpoints:
            raise TableError(f"{path}:{number}: {name} is not an endpoint of the routed table")
        if name in slacks:
            raise TableError(f"{path}:{number}: {name} listed twice")
        slacks[name] = parse_number(path, number, text)
    absent = [name for name in endpoints if name not in slacks]
    if absent:
        raise TableError(f"{path}: {len(absent)} endpoints of the routed table missing (first {absent[0]})")
    return slacks


def percentile(ordered, percent):
    """Linear interpolation between the closest ranks."""
    position = (len(ordered) - 1) * percent / 100.0
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def distribution(values):
    if not values:
        return f"{0:6d}" + f" {'-':>7}" * (1 + len(PERCENTILES))
    ordered = sorted(values)
    figures = [ordered[0]] + [percentile(ordered, percent) for percent in PERCENTILES]
    return f"{len(ordered):6d}" + "".join(f" {value:7.2f}" for value in figures)


def delta_table(title, endpoints, delta, near_slack):
    names = ["min"] + [f"p{percent:g}" for percent in PERCENTILES[:-1]] + ["median"]
    heading = " ".join(f"{name:>7}" for name in names)
    lines = [
        title,
        f"{'class':28} {'all':>6} {heading}   {'near':>6} {heading}",
    ]
    groups = [(name, [key for key, record in endpoints.items() if record["class"] == name]) for name in CLASSES]
    groups.append(("overall", list(endpoints)))
    for name, keys in groups:
        every = [delta[key] for key in keys]
        near = [delta[key] for key in keys if endpoints[key]["slack_routed"] < near_slack]
        lines.append(f"{name:28} {distribution(every)}   {distribution(near)}")
    return lines


def worst_lines(endpoints, delta, count):
    lines = [
        f"{'endpoint':60} {'class':28} {'est':>7} {'routed':>7} {'delta':>7} {'launch':>7} {'data':>7} {'required':>8}",
    ]
    for name in sorted(endpoints, key=lambda key: delta[key])[:count]:
        record = endpoints[name]
        launch = record["launch_routed"] - record["launch_estimate"]
        data = (record["arrival_routed"] - record["launch_routed"]) - (
            record["arrival_estimate"] - record["launch_estimate"]
        )
        required = record["required_routed"] - record["required_estimate"]
        lines.append(
            f"{name:60} {record['class']:28} {record['slack_estimate']:7.2f} {record['slack_routed']:7.2f}"
            f" {delta[name]:7.2f} {launch:7.2f} {data:7.2f} {required:8.2f}"
        )
    return lines


# MARGIN
# After the repair at global route, an endpoint that needed padding sits just above the margin, with a hold
# cell beside it. What such endpoints lost on the way to the routed extraction is what the margin must hold.
# The SRAM inputs are few in that band and lose more on their long write-data nets, so their band is wider
# and they get a margin of their own.
def margin_lines(endpoints, delta, global_slacks, args):
    groups = (
        ("registers", lambda name: not name.startswith("sram_"), args.band_high),
        ("sram_inputs", lambda name: name.startswith("sram_"), args.sram_band_high),
    )
    lines = [
        f"MARGIN endpoints with global-route slack from {args.band_low:g} ps up to the band's top, loss to the"
        f" routed extraction, reserve {args.reserve:g} ps",
        f"{'group':12} {'band':>11} {'count':>6} {'min':>7} {'p0.1':>7} {'p1':>7} {'median':>7} {'margin':>7}",
    ]
    for group, member, high in groups:
        values = sorted(delta[name] for name, record in endpoints.items()
                        if member(record["class"]) and args.band_low <= global_slacks[name] < high)
        if not values:
            raise TableError(f"no {group} endpoint with global-route slack from {args.band_low:g} to {high:g} ps")
        margin = math.ceil(max(0.0, -values[0]) + args.reserve)
        lines.append(f"{group:12} {args.band_low:5g}-{high:<5g} {len(values):6d} {values[0]:7.2f}"
                     f" {percentile(values, 0.1):7.2f} {percentile(values, 1.0):7.2f} {percentile(values, 50.0):7.2f}"
                     f" {margin:7d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold slack lost from the estimates to the routed extraction.")
    parser.add_argument("--table", required=True, help="endpoint table of the routed session")
    parser.add_argument("--global-table", help="endpoint table of the global route session")
    parser.add_argument("--summary", required=True, help="summary file to write")
    parser.add_argument("--near-slack", type=float, default=30.0, help="routed slack (ps) of a near-critical endpoint")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed with the largest loss")
    parser.add_argument("--band-low", type=float, default=10.0, help="hold margin (ps) of the measured database")
    parser.add_argument("--band-high", type=float, default=14.0, help="top (ps) of the registers' band")
    parser.add_argument("--sram-band-high", type=float, default=20.0, help="top (ps) of the SRAM inputs' band")
    parser.add_argument("--reserve", type=float, default=2.0, help="reserve (ps) above the largest loss")
    args = parser.parse_args()

    try:
        endpoints = read_endpoints(args.table)
        global_slacks = read_global(args.global_table, endpoints) if args.global_table else None
    except TableError as error:
        print(f"hold margin: {error}", file=sys.stderr)
        return 1

    # Report
    delta = {name: record["slack_routed"] - record["slack_estimate"] for name, record in endpoints.items()}
    near = {name for name, record in endpoints.items() if record["slack_routed"] < args.near_slack}
    lines = [
        f"HOLD MARGIN {len(endpoints)} endpoints from {args.table}, {len(near)} near-critical"
        f" (routed slack below {args.near_slack:g} ps). Times in ps.",
        "",
    ]
    title = "delta = slack_routed - slack_estimate (clock tree estimate)"
    lines += delta_table(title, endpoints, delta, args.near_slack)
    class_losses = []
    for name in CLASSES:
        values = sorted(delta[key] for key in near if endpoints[key]["class"] == name)
        if values:
            class_losses.append((percentile(values, 0.1), name))
    if class_losses:
        worst_value, worst_class = min(class_losses)
        lines += ["", f"lowest near-critical 0.1th percentile delta: {worst_value:.2f} ({worst_class})"]
    else:
        lines += ["", "no near-critical endpoint"]
    lines += [
        "",
        "Largest losses, split into the change of launch clock, data path (launch to endpoint) and required time:",
    ]
    lines += worst_lines(endpoints, delta, args.worst)

    if global_slacks is not None:
        global_delta = {name: endpoints[name]["slack_routed"] - global_slacks[name] for name in endpoints}
        lines += [""]
        lines += delta_table(
            f"delta = slack_routed - slack_global (global route estimate, {args.global_table})",
            endpoints,
            global_delta,
            args.near_slack,
        )

        lines += [""]
        try:
            lines += margin_lines(endpoints, global_delta, global_slacks, args)
        except TableError as error:
            print(f"hold margin: {error}", file=sys.stderr)
            return 1

    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
