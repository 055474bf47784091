#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.assigns = {}


def bits_of(name, ranges):
    if name in ranges and ranges[name] is not None:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


# structural netlists as the layout tools write them: ports, wires, assigns and cell instances
def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0

        def take():
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{path}: unexpected end of file")
            position += 1
            return tokens[position - 1]

        def expect(word):
            token = take()
            if token != word:
                raise NetlistError(f"{path}: expected '{word}', found '{token}' at token {position}")

        def clean(name):
            return name[1:] if name.startswith("\\") else name

        def read_range():
            if tokens[position] != "[":
                return None
            take()
            msb = int(take())
            expect(":")
            lsb = int(take())
            expect("]")
            return msb, lsb

        def read_bits(module):
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(read_bits(module))
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        raise NetlistError(f"{path}: unexpected '{token}' in a concatenation of {module.name}")
            if "'" in token:
                width, value = token.split("'")
                digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
                return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
            name = clean(token)
            if position < len(tokens) and tokens[position] == "[":
                take()
                first = int(take())
                if tokens[position] == ":":
                    take()
                    last = int(take())
                    expect("]")
                    step = -1 if first >= last else 1
                    return [f"{name}[{index}]" for index in range(first, last + step, step)]
                expect("]")
                return [f"{name}[{first}]"]
            return bits_of(name, module.ranges)

        while position < len(tokens):
            token = take()
            if token != "module":
                raise NetlistError(f"{path}: expected a module, found '{token}'")
            module = Module(clean(take()))
            modules[module.name] = module
            if tokens[position] == "(":
                while take() != ";":
                    pass
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    span = read_range()
                    while True:
                        name = clean(take())
                        module.ranges[name] = span
                        if token != "wire":
                            module.ports[name] = token
                        separator = take()
                        if separator == ";":
                            break
                        if separator != ",":
                            raise NetlistError(f"{path}: unexpected '{separator}' in a declaration of {module.name}")
                elif token == "assign":
                    target = read_bits(module)
                    expect("=")
                    source = read_bits(module)
                    expect(";")
                    if len(target) != len(source):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    for left, right in zip(target, source):
                        module.assigns.setdefault(right, []).append(left)
                else:
                    master = clean(token)
                    name = clean(take())
                    expect("(")
                    connections = {}
                    while tokens[position] != ")":
                        expect(".")
                        pin = clean(take())
                        expect("(")
                        connections[pin] = [] if tokens[position] == ")" else read_bits(module)
                        expect(")")
                        if tokens[position] == ",":
                            take()
                    expect(")")
                    expect(";")
                    module.instances.append((master, name, connections))
    for module in modules.values():
        for master, name, connections in module.instances:
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((master, name, pin, offset, len(bits)))
    return modules


def pin_bit(module, pin, offset, width):
    names = bits_of(pin, module.ranges)
    if len(names) != width:
        raise NetlistError(f"{module.name}.{pin} is {len(names)} bits wide, connected with {width}")
    return names[offset]


def connection_of(module, instance, pin_name):
    pin, _, index = pin_name.partition("[")
    bits = instance[2].get(pin)
    if not bits:
        return None
    if not index:
        return bits[0]
    names = bits_of(pin, module.ranges)
    return bits[names.index(pin_name)]


class Chain:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.instances = {}
        for module in modules.values():
            self.instances[module.name] = {instance[1]: instance for instance in module.instances}

    def steps(self, path, module_name, bit, parity):
        # flip-flops and ports reached through buffers, inverters, assigns and hierarchy
        module = self.modules[module_name]
        found = []
        for alias in module.assigns.get(bit, []):
            found.extend(self.steps(path, module_name, alias, parity))
        if module.ports.get(bit.split("[")[0]) == "output":
            if path:
                instance_name, parent_name = path[-1]
                instance = self.instances[parent_name][instance_name]
                net = connection_of(module, instance, bit)
                if net is not None:
                    found.extend(self.steps(path[:-1], parent_name, net, parity))
            else:
                found.append(("port", bit, parity, path, None))
        for master, name, pin, offset, width in module.loads.get(bit, []):
            if master in self.modules:
                child = self.modules[master]
                if child.ports.get(pin) != "input":
                    continue
                inner = pin_bit(child, pin, offset, width)
                found.extend(self.steps(path + [(name, module_name)], master, inner, parity))
            elif SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, parity, path, module_name))
            elif BUFFER.match(master) or INVERTER.match(master):
                if pin != "A":
                    continue
                output = self.instances[module_name][name][2].get("Y")
                if output:
                    found.extend(self.steps(path, module_name, output[0], parity ^ bool(INVERTER.match(master))))
        return found

    def trace(self, scan_in, scan_out):
        length = 0
        steps = self.steps([], self.top, scan_in, 0)
        names = []
        visited = set()
        while True:
            flops = [step for step in steps if step[0] == "flop"]
            ports = [step for step in steps if step[0] == "port" and step[1] == scan_out]
            if len(flops) > 1:
                raise NetlistError(f"{scan_in}: the chain forks after {names[-1] if names else 'its port'} into "
                                   + ", ".join(step[1] for step in flops[:3]))
            if flops and ports:
                raise NetlistError(f"{scan_in}: {scan_out} is reached before the end of the chain")
            if ports:
                if len(ports) > 1:
                    raise NetlistError(f"{scan_in}: {scan_out} is reached twice")
                return length, ports[0][2], names
            if not flops:
                raise NetlistError(f"{scan_in}: the chain ends after {length} flip-flops "
                                   f"({names[-1] if names else 'at its port'}) without reaching {scan_out}")
            _, name, parity, path, module_name = flops[0]
            full = "/".join([step[0] for step in path] + [name])
            if full in visited:
                raise NetlistError(f"{scan_in}: the chain passes {full} twice")
            visited.add(full)
            names.append(full)
            length += 1
            instance = self.instances[module_name][name]
            output = instance[2].get("QN")
            if not output:
                raise NetlistError(f"{full} has no QN connection")
            steps = self.steps(path, module_name, output[0], parity ^ 1)


def prepare(arguments):
    modules = parse_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    top = modules[arguments.top]
    inputs = bits_of("scan_in", top.ranges)
    outputs = bits_of("scan_out", top.ranges)
    if "scan_in" not in top.ports or len(inputs) != len(outputs):
        raise NetlistError(f"{arguments.top} has no matching scan_in and scan_out buses")
    count = len(inputs)
    tracer = Chain(modules, arguments.top)
    chains = []
    for index in range(count):
        length, parity, names = tracer.trace(f"scan_in[{index}]", f"scan_out[{index}]")
        chains.append({"index": index, "length": length, "inverted": parity, "first": names[0], "last": names[-1]})
        print(f"scan_shift: chain {index}: {length} flip-flops, {'inverting' if parity else 'not inverting'}, "
              f"{names[0]} to {names[-1]}")

    # stimulus: a flush of zeros, a random pattern, zeros again
    generator = random.Random(arguments.seed)
    longest = max(chain["length"] for chain in chains)
    flush = longest + 8
    patterns = [[1] + [generator.randint(0, 1) for _ in range(arguments.pattern - 1)] for _ in range(count)]
    cycles = flush + longest + arguments.pattern + 8
    if cycles >= 65536:
        raise NetlistError(f"{cycles} shift cycles, more than the bench holds")
    rows = []
    for cycle in range(cycles):
        row = []
        for index in range(count):
            step = cycle - flush
            row.append(patterns[index][step] if 0 <= step < arguments.pattern else 0)
        rows.append("".join(str(bit) for bit in reversed(row)))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.mem").write_text("\n".join(rows) + "\n")
    (out / "chains.json").write_text(json.dumps(
        {"top": arguments.top, "flush": flush, "cycles": cycles, "patterns": patterns, "chains": chains}, indent=1))
    print(f"scan_shift: {count} chains, {cycles} shift cycles, stimulus in {out / 'stimulus.mem'}")


def judge(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "chains.json").read_text())
    count = len(setup["chains"])
    seen = {}
    done = False
    for line in Path(arguments.log).read_text().splitlines():
        match = re.match(r"^scan_out (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            if len(match.group(2)) != count:
                raise NetlistError(f"log line with {len(match.group(2))} bits, expected {count}: {line.strip()}")
            seen[int(match.group(1))] = match.group(2)[::-1].lower()
        elif line.strip() == "scan_shift_tb: done":
            done = True
    if not done:
        raise NetlistError(f"{arguments.log}: the simulation did not finish")
    flush = setup["flush"]
    failures = 0
    for chain in setup["chains"]:
        index, length, inverted = chain["index"], chain["length"], chain["inverted"]
        pattern = setup["patterns"][index]
        mismatches = []
        for cycle in range(flush, setup["cycles"]):
            step = cycle - flush - length
            bit = pattern[step] if 0 <= step < len(pattern) else 0
            expected = str(bit ^ inverted)
            if cycle not in seen:
                raise NetlistError(f"{arguments.log}: no scan_out sample for cycle {cycle}")
            if seen[cycle][index] != expected:
                mismatches.append((cycle, seen[cycle][index], expected))
        arrival = next((cycle - flush for cycle in range(flush, setup["cycles"])
                        if seen[cycle][index] != str(inverted)), None)
        if mismatches:
            failures += 1
            cycle, got, expected = mismatches[0]
            print(f"scan_shift: FAIL chain {index}: {len(mismatches)} of {setup['cycles'] - flush} samples wrong, "
                  f"first at shift {cycle - flush} ({got}, expected {expected}); the output left its flushed value "
                  f"after {arrival} shifts, the netlist has {length} flip-flops")
        else:
            print(f"scan_shift: pass chain {index}: {length} flip-flops, pattern of {len(pattern)} bits "
                  f"{'inverted' if inverted else 'unchanged'}")
    if failures:
        print(f"scan_shift: FAIL {failures} of {count} chains of {setup['top']}")
        return 1
    print(f"scan_shift: PASS {count} chains of {setup['top']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--pattern", type=int, default=64)
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        for path in getattr(arguments, "netlist", None) or []:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist {path}")
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        if not Path(arguments.log).is_file():
            raise NetlistError(f"no simulation log {arguments.log}")
        return judge(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
