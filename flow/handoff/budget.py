import argparse
import re
import sys

# port groups of the shard's interface, in the order of constraints/fte_shard.*.sdc
GROUPS = [
    ("request", ("req_",)),
    ("response", ("rsp_",)),
    ("configuration", ("cfg_", "shard_ready")),
    ("counters", ("cnt_",)),
    ("reset and scan", ("rst_n", "scan_")),
    ("clock", ("core_clk",)),
]

PORT = r"\[get_ports \{([^}]+)\}\]"
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay " + PORT + "$")
LOAD = re.compile(r"^set_load -pin_load (\S+) " + PORT + "$")
DRIVE = re.compile(r"^set_driving_cell (.+) " + PORT + "$")
LATENCY = re.compile(r"^# (\S+) mean insertion delay: (\S+) ps at SS, (\S+) ps at FF$")
CORNER = re.compile(r"^# corner: (slow|fast)$")
KEPT = ("create_clock ", "set_clock_uncertainty ", "set_propagated_clock ", "set_case_analysis ")


def fail(text):
    print(f"budget: FAIL {text}")
    sys.exit(1)


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(name):
    for group, prefixes in GROUPS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return group
    fail(f"port {name} is in no port group of flow/handoff/budget.py")


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the shard's hand-off SDC of the mode")
parser.add_argument("--mode", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--level", default="fte_shard", help="the level that the hand-off names")
parser.add_argument("--constraints", default="constraints/fte_shard.*.sdc", help="the level's constraints")
args = parser.parse_args()

try:
    lines = open(args.sdc).read().splitlines()
except OSError as error:
    fail(f"can't read {args.sdc}: {error}")

kept = []
latency = {}
corner = None
attributes = {}  # bus -> bit -> {attribute: value}
unread = []
for line in lines:
    if match := CORNER.match(line):
        corner = match.group(1)
    elif match := LATENCY.match(line):
        latency[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith(KEPT):
        kept.append(line)
    elif match := DELAY.match(line):
        kind, value, clock, side, port = match.groups()
        attributes.setdefault(bus(port), {}).setdefault(port, {})[(kind, clock, side)] = float(value)
    elif match := LOAD.match(line):
        attributes.setdefault(bus(match.group(2)), {}).setdefault(match.group(2), {})["load"] = match.group(1)
    elif match := DRIVE.match(line):
        attributes.setdefault(bus(match.group(2)), {}).setdefault(match.group(2), {})["drive"] = match.group(1)
    elif line.startswith(("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")):
        unread.append(line)
if unread:
    fail(f"{len(unread)} port lines of {args.sdc} are in a form this script does not read, such as: {unread[0]}")
if not any(line.startswith("create_clock") for line in kept):
    fail(f"{args.sdc} defines no clock")
if not attributes:
    fail(f"{args.sdc} holds no port delays")
if corner is None:
    fail(f"{args.sdc} names no corner")

# one set of values a bus
buses = {}
for name, bits in attributes.items():
    values = list(bits.values())
    if any(value != values[0] for value in values):
        fail(f"the bits of {name} differ in their delays, drive or load")
    pattern = name + "[*]" if any(bit != name for bit in bits) else name
    buses[name] = (pattern, values[0])


def lines_for(names, select, write):
    """one line for each distinct value that select takes over the named buses"""
    found = {}
    for name in names:
        value = select(buses[name][1])
        if value is not None:
            found.setdefault(value, []).append(buses[name][0])
    return [write(value, " ".join(patterns)) for value, patterns in found.items()]


def delay_lines(names, kind, clock, side):
    return lines_for(names, lambda values: values.get((kind, clock, side)),
                     lambda value, ports: f"set_{kind}_delay {value:.1f} -clock [get_clocks {{{clock}}}] -{side} "
                                          f"[get_ports {{{ports}}}]")


def budget_words(kind, side, clock, value):
    """the delay against the clock at the shard's registers, as the constraints give it"""
    ss, ff = latency.get(clock, (0.0, 0.0))
    mean = ss if corner == "slow" else ff
    if kind == "input":
        return f"arrive at {'most' if side == 'max' else 'least'} {value - mean + 0.0:.1f} ps after"
    if side == "max":
        return f"are needed {value + mean + 0.0:.1f} ps before"
    return f"hold until {-(value + mean) + 0.0:.1f} ps after"


clocks = sorted({key[1] for _, values in buses.values() for key in values if isinstance(key, tuple)})
tag = {"slow": "SS", "fast": "FF"}[corner]
out = [f"# {args.level} boundary budget, {args.mode} mode, {tag} corner, written by flow/handoff/budget.py from {args.sdc.split('/')[-1]}",
       "# Port delays are given against the ideal clock edge at core_clk, with the clock propagated into",
       f"# the shard. They hold the budgets of {args.constraints}, which are set against the",
       f"# clock's mean insertion delay at the shard's registers, with the mean at {tag} added in.",
       f"# corner: {corner}"]
for clock, (ss, ff) in sorted(latency.items()):
    out.append(f"# {clock} mean insertion delay: {ss:.1f} ps at SS, {ff:.1f} ps at FF")
out += ["", "# clock and mode"] + kept
for group, _ in GROUPS:
    names = sorted(name for name in buses if group_of(name) == group)
    if group == "clock" or not names:
        continue
    out += ["", f"# {group}"]
    for kind in ("input", "output"):
        for clock in clocks:
            for side in ("max", "min"):
                for name in names:
                    value = buses[name][1].get((kind, clock, side))
                    if value is not None:
                        break
                else:
                    continue
                text = delay_lines(names, kind, clock, side)
                words = sorted({budget_words(kind, side, clock, buses[name][1][(kind, clock, side)])
                                for name in names if (kind, clock, side) in buses[name][1]})
                out.append(f"# {kind}s ({side}) {', '.join(words)} the edge at the registers")
                out += text
missing = [name for name in buses if name not in ("core_clk",)
           and not any(isinstance(key, tuple) for key in buses[name][1])]
if missing:
    fail(f"ports without a delay: {' '.join(missing)}")
out += ["", "# drive and load"]
out += lines_for(sorted(buses), lambda values: values.get("drive"),
                 lambda value, ports: f"set_driving_cell {value} [get_ports {{{ports}}}]")
out += lines_for(sorted(buses), lambda values: values.get("load"),
                 lambda value, ports: f"set_load -pin_load {value} [get_ports {{{ports}}}]")
with open(args.output, "w") as channel:
    channel.write("\n".join(out) + "\n")
print(f"budget: {args.mode} written to {args.output}, {len(buses)} buses in "
      f"{len([g for g, _ in GROUPS if g != 'clock'])} port groups")
