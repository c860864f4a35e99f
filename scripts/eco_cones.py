#!/usr/bin/env python3
"""Finds what a functional change alters between two synthesized netlists and writes it as router commands.

Every register, clock gate and macro input pin and every output port is an endpoint. Both netlists are
simulated on the same random words at the register, clock gate and macro outputs and at the input ports, with
the cells' Liberty functions. An endpoint of the patched netlist whose words differ from the frozen one's, or
that the frozen netlist lacks, gets the patched netlist's logic cone. Synthesis maps a slightly changed design
differently in many places, so the cones are compared by function, not by structure; the equivalence check of
the result proves what the words only sample.
"""
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


WORD_BITS = 256
MASK = (1 << WORD_BITS) - 1


def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b[A-Za-z_]\w*\b",
                        lambda word: word.group(0) if word.group(0) == "MASK" else f"values[{word.group(0)!r}]",
                        expression)
    return names, eval(f"lambda values, MASK=MASK: ({expression}) & MASK")


def random_word(key):
    return int.from_bytes(hashlib.sha256(key.encode()).digest() * (WORD_BITS // 256), "big") & MASK


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}          # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}            # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise SystemExit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement, path)
        for name, (master, pins) in self.instances.items():
            table = self.directions.get(master)
            if table is None:
                raise SystemExit(f"eco_cones: {path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if pin not in table:
                    raise SystemExit(f"eco_cones: {path}: {master} has no pin {pin}")
                if table[pin] == "output":
                    if net in self.drivers:
                        raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        names = match.group(3) if match else text
        for name in names.split(","):
            name = unescape(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, statement, path):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: {path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                # A bus pin joined to a concatenation, most significant bit first.
                bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, bit in enumerate(bits):
                    if bit in ("1'b0", "1'b1") or bit.startswith(("1'h", "1'b")):
                        raise SystemExit(f"eco_cones: {path}: constant on {name}.{pin}")
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        self.instances[name] = (master, pins)

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.instances[name][0]))

    def evaluator(self, functions):
        value = {}

        def compute(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value:
                    stack.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                instance, pin = driver
                if not instance:
                    value[current] = random_word("port " + pin)
                    stack.pop()
                    continue
                if self.is_boundary(instance):
                    value[current] = random_word(f"cell {instance} {pin}")
                    stack.pop()
                    continue
                master, pins = self.instances[instance]
                function = functions.get((master, pin))
                if function is None:
                    raise SystemExit(f"eco_cones: no Liberty function for {master} {pin}")
                inputs, evaluate = function
                missing = [pins[name] for name in inputs if pins[name] not in value]
                if missing:
                    stack.extend(missing)
                    continue
                value[current] = evaluate({name: value[pins[name]] for name in inputs})
                stack.pop()
            return value[net]

        return compute

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] != "output":
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("", port)] = port
        return found

    def cone(self, net, kept=lambda net: False):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if driver is None or not driver[0] or self.is_boundary(driver[0]) or driver[0] in seen:
                continue
            if current != net and kept(current):
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            master, pins = self.instances[driver[0]]
            stack.extend(n for p, n in pins.items() if self.directions[master][p] != "output")
        return cells


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports, as patterns, that the comparison leaves out")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="cells of the frozen netlist whose names start with PREFIX are spares, which the "
                             "comparison leaves out")
    parser.add_argument("--prefix", default="eco_", help="the prefix of the cone cells' names in the database")
    parser.add_argument("--reuse", action="store_true",
                        help="a cone stops at a net whose function a logic net of the frozen netlist already has, "
                             "and takes that net; the frozen netlist must then carry the database's names")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    functions = read_functions(args.lib)
    frozen_signature = frozen.evaluator(functions)
    patched_signature = patched.evaluator(functions)
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()

    # CHANGED ENDPOINTS
    changed = []
    for key, net in sorted(patched_ends.items()):
        if not key[0] and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.skip_port):
            continue
        if key not in frozen_ends or frozen_signature(frozen_ends[key]) != patched_signature(net):
            changed.append(key)

    def spare(name):
        return bool(args.spares) and name.startswith(args.spares)

    removed = sorted(name for name in frozen.instances
                     if frozen.is_boundary(name) and name not in patched.instances and not spare(name))
    added = sorted(name for name in patched.instances
                   if patched.is_boundary(name) and name not in frozen.instances)
    if removed:
        raise SystemExit("eco_cones: the change removes registers, which this script does not handle: "
                         + " ".join(removed[:10]))

    # FROZEN LOGIC
    # With --reuse, every logic net of the frozen netlist is indexed by its words. Where several nets carry one
    # function, a gate's output is taken before a buffer's or a delay cell's, which would only add delay.
    reused = {}
    if args.reuse:
        candidates = {}
        for name, (master, pins) in frozen.instances.items():
            if frozen.is_boundary(name) or spare(name) or master.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if directions[master][pin] != "output" or (master, pin) not in functions:
                    continue
                rank = (1 if master.startswith(("BUF", "HB", "DLY")) else 0, name)
                try:
                    word = frozen_signature(net)
                except SystemExit:
                    continue
                if word not in candidates or rank < candidates[word][0]:
                    candidates[word] = (rank, name, pin)
        reused = {word: (name, pin) for word, (rank, name, pin) in candidates.items()}

    def kept(net):
        return patched_signature(net) in reused

    # CONES
    # A clock pin of a new register joins the clock net of a frozen register that the patched netlist clocks
    # from the same source, since the frozen database has a tree where the netlist has one net.
    cells = []
    seen = set()
    clock_sibling = {}
    by_clock = defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        if patched.is_boundary(name) and name in frozen.instances:
            for pin in CLOCK_PINS & pins.keys():
                by_clock[patched_signature(pins[pin])].append((name, pin))
    for key in changed:
        instance, pin = key
        if instance and pin in CLOCK_PINS:
            siblings = by_clock.get(patched_signature(patched_ends[key]))
            if not siblings:
                raise SystemExit(f"eco_cones: no frozen register shares the clock of {instance}")
            clock_sibling[key] = sorted(siblings, key=lambda item: similarity(item[0], instance))[-1]
            continue
        for cell in patched.cone(patched_ends[key], kept):
            if cell not in seen:
                seen.add(cell)
                cells.append(cell)

    # NETS
    # A cone's leaves are frozen register, gate and macro outputs and input ports, found in the database
    # by instance and pin; a new register's output is a new net.
    def source(net):
        driver = patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the patched netlist has no driver")
        instance, pin = driver
        if not instance:
            return "port " + tcl(pin)
        if net in patched.outputs:
            return "output " + tcl(net)
        if instance in added or instance in seen:
            return "new " + tcl(net)
        if instance not in patched_boundary and kept(net):
            frozen_instance, frozen_pin = reused[patched_signature(net)]
            taken.add(f"{frozen_instance}/{frozen_pin} for {net}")
            return "pin " + tcl(frozen_instance) + " " + tcl(frozen_pin)
        return "pin " + tcl(instance) + " " + tcl(pin)

    patched_boundary = {name for name in patched.instances if patched.is_boundary(name)}
    taken = set()
    lines = []
    for name in added:
        lines.append(f"eco_cell {tcl(name)} {patched.instances[name][0]}")
    for name in cells:
        lines.append(f"eco_cell {tcl(args.prefix + name)} {patched.instances[name][0]}")
    for name in added + cells:
        master, pins = patched.instances[name]
        cell_name = name if name in added else args.prefix + name
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "output":
                if net in patched.outputs:
                    lines.append(f"eco_drive_port {tcl(cell_name)} {pin} {tcl(net)}")
                else:
                    lines.append(f"eco_output {tcl(cell_name)} {pin} {tcl(net)}")
            elif (name, pin) in clock_sibling:
                sibling, sibling_pin = clock_sibling[(name, pin)]
                lines.append(f"eco_clock {tcl(cell_name)} {pin} {tcl(sibling)} {sibling_pin}")
            else:
                lines.append(f"eco_input {tcl(cell_name)} {pin} {source(net)}")
    for key in changed:
        instance, pin = key
        if instance in added:
            continue
        if not instance:
            driver = patched.drivers.get(pin)
            if driver is None:
                raise SystemExit(f"eco_cones: output port {pin} has no driver in the patched netlist")
            if driver[0] not in seen and driver[0] not in added:
                lines.append(f"eco_port {tcl(pin)} {source(pin)}")
            continue
        if key in clock_sibling:
            raise SystemExit(f"eco_cones: the clock of frozen register {instance} changes")
        lines.append(f"eco_reconnect {tcl(instance)} {pin} {source(patched_ends[key])}")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the frozen and the patched synthesized netlists.\n")
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints frozen {len(frozen_ends)} patched {len(patched_ends)}\n")
        report.write(f"changed endpoints {len(changed)}\n")
        for instance, pin in changed:
            report.write(f"  {instance + '/' + pin if instance else 'port ' + pin}\n")
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  {name} {patched.instances[name][0]}\n")
        if args.reuse:
            report.write(f"frozen logic nets taken {len(taken)}\n")
            for line in sorted(taken):
                report.write(f"  {line}\n")
        report.write(f"cone cells {len(cells)}\n")
        for name in cells:
            report.write(f"  {name} {patched.instances[name][0]}\n")
    print(open(args.report).read(), end="")
    return 0


def similarity(first, second):
    common = 0
    for a, b in zip(first, second):
        if a != b:
            break
        common += 1
    return common


if __name__ == "__main__":
    sys.exit(main())
