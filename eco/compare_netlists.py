#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|\d+|[(){},;.:\[\]]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|TAPCELL|FILLER)")
# a change that needs an 8-bit match and two more conditions shows in about 1 of 2,000 patterns
PATTERNS = 1 << 17
ALL = (1 << PATTERNS) - 1


def odb_name(token):
    """The database's spelling of a Verilog name."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_cells(lef_paths, liberty_paths):
    """Output pins from the LEF views, pin functions from Liberty."""
    outputs = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return outputs, functions


def compile_function(text):
    """A Liberty function as a Python expression over bit vectors."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![A-Za-z0-9_'])1(?![A-Za-z0-9_'])", "ALL", expression)
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        position = 0
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in
                                                         range(min(width), max(width) + 1)]
                    if word == "input":
                        self.inputs.update(bits)
                    elif word == "output":
                        self.outputs.update(bits)
                continue
            master = word
            name = odb_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    values = []
                    depth = 0
                    while True:
                        token = tokens[position]
                        if token == "{":
                            depth += 1
                        elif token == "}":
                            depth -= 1
                        elif token == ")" and depth == 0:
                            break
                        elif token != ",":
                            values.append(odb_name(token))
                        position += 1
                    position += 1
                    if len(values) == 1:
                        pins[pin] = values[0]
                    else:
                        for index, value in enumerate(values):
                            pins["%s[%d]" % (pin, len(values) - 1 - index)] = value
                else:
                    position += 1
            position += 2
            self.cells[name] = (master, pins)
            driven = outputs.get(master)
            if driven is None:
                sys.exit("compare: no LEF view of %s" % master)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in driven or pin in driven:
                    self.driver[net] = (name, pin)
        self.outputs_of = outputs
        self.memo = {}

    def is_output(self, master, pin):
        driven = self.outputs_of[master]
        return pin in driven or re.sub(r"\[\d+\]$", "", pin) in driven

    def simulate(self, functions, leaves, constants):
        """Values of every net, as bit vectors over the same random leaf values."""
        values = dict(constants)
        compiled = {}

        def leaf(key):
            if key not in leaves:
                leaves[key] = random.getrandbits(PATTERNS)
            return leaves[key]

        def value(net):
            stack = [net]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net in self.inputs:
                    values[net] = leaf(("port", net))
                    stack.pop()
                    continue
                if net not in self.driver:
                    values[net] = leaf(("free", net))
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                if SEQUENTIAL.match(master):
                    values[net] = leaf(("leaf", name, pin))
                    stack.pop()
                    continue
                waiting = [pins[other] for other in pins
                           if not self.is_output(master, other) and pins[other] not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                if master not in functions or pin not in functions[master]:
                    sys.exit("compare: no function of %s/%s" % (master, pin))
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(functions[master][pin])
                inputs = {other: values[pins[other]] for other in pins if not self.is_output(master, other)}
                values[net] = eval(compiled[key], {"ALL": ALL}, {"v": inputs}) & ALL
                stack.pop()
            return values[net]

        for net in list(self.driver) + sorted(self.inputs):
            value(net)
        self.values = values

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master) or master.startswith(("TAPCELL", "FILLER")):
                continue
            for pin, net in pins.items():
                if pin in ("CLK", "clk", "SE", "SI") or self.is_output(master, pin):
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            found[("", port)] = port
        return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--ignore", action="append", default=[], help="ports that the layout adds or rewires")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    random.seed(1)
    outputs, functions = read_cells(args.lef, args.liberty)
    layout = Netlist(args.layout, outputs)
    new = Netlist(args.new, outputs)
    constants = {}
    for item in args.constant:
        port, bit = item.split("=")
        constants[port] = ALL if int(bit) else 0
    leaves = {}
    layout.simulate(functions, leaves, constants)
    new.simulate(functions, leaves, constants)

    # next states that differ from the layout's
    layout_endpoints = layout.endpoints()
    new_endpoints = new.endpoints()
    missing = set(new_endpoints) - set(layout_endpoints)
    if missing:
        sys.exit("compare: endpoints of the new synthesis missing in the layout: %s" % sorted(missing)[:10])
    changed = sorted(key for key, net in new_endpoints.items()
                     if new.values[net] != layout.values[layout_endpoints[key]]
                     and not (not key[0] and any(fnmatch.fnmatchcase(key[1], item) for item in args.ignore)))

    # The layout's nets by function, each by its driver ahead of any buffer. A net
    # that equals the new one over every pattern is taken for it, and the equivalence check then
    # proves the result. Constants are left out, since a net that is constant only
    # with scan_en low would change the shift mode.
    existing = {}
    for net in list(layout.inputs) + list(layout.driver):
        existing.setdefault(layout.values[net], net)
    for net in layout.driver:
        name, _ = layout.driver[net]
        if not layout.cells[name][0].startswith(("BUF", "HB")):
            existing[layout.values[net]] = net
    existing.pop(0, None)
    existing.pop(ALL, None)

    cells = []

    def realize(net):
        value = new.values[net]
        if value in existing:
            return existing[value]
        if net not in new.driver:
            sys.exit("compare: %s has no driver in the new synthesis" % net)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if SEQUENTIAL.match(master):
            sys.exit("compare: %s/%s is not in the layout" % (name, pin))
        connections = {}
        for other in sorted(pins):
            if not new.is_output(master, other):
                connections[other] = realize(pins[other])
        index = len(cells)
        for other in sorted(pins):
            if new.is_output(master, other):
                connections[other] = "eco_net_%d_%s" % (index, other)
                existing.setdefault(new.values[pins[other]], connections[other])
        cells.append(("eco_cell_%d" % index, master, connections))
        return existing[value]

    targets = []
    for name, pin in changed:
        if not name:
            sys.exit("compare: output port %s changes" % pin)
        targets.append((name, pin, realize(new_endpoints[(name, pin)])))

    with open(args.output, "w") as handle:
        handle.write("set eco_cells {\n")
        for name, master, connections in cells:
            pairs = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(connections.items()))
            handle.write("  {%s %s {%s}}\n" % (name, master, pairs))
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for name, pin, net in targets:
            handle.write("  {%s %s %s}\n" % (tcl_word(name), tcl_word(pin), tcl_word(net)))
        handle.write("}\n")

    print("compare: %d endpoints, %d with a new next state, %d cells to add, %d random patterns" % (
        len(new_endpoints), len(changed), len(cells), PATTERNS))
    for name, pin in changed:
        print("changed: %s %s" % (name, pin))
    for name, master, connections in cells:
        print("cell: %s %s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))


if __name__ == "__main__":
    main()
