#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 54.0
# Half a point either side (about 80 um2 of cells) allows for the clock tree
# and the repair buffers, which vary from one routed run of an outline to the
# next; a wider band would let the outline miss the target.
UTILIZATION_BAND = (53.5, 54.5)
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 25.0
IR_LIMIT_PCT = 3.0
SHARDS = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]
FILL = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CannotRun(Exception):
    pass


class Def:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise CannotRun(f"no DEF {path}")
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise CannotRun(f"{path} has no UNITS or no rectangular DIEAREA")
        self.scale = int(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.scale, int(y) / self.scale, int(count_x), int(count_y),
                              int(step_x) / self.scale, int(step_y) / self.scale))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise CannotRun(f"{path}: unreadable component: {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4)) if place else None
            self.components[name.replace("\\", "")] = (master, location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise CannotRun(f"{path}: unreadable pin: {statement[:80]}")
            name = match.group(1).replace("\\", "")
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement) or re.search(r"\+\s*SPECIAL", statement):
                continue
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not layer or not place:
                self.pins[name] = None
                continue
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            dx, dy = turn((x0 + x1) / 2, (y0 + y1) / 2, place.group(4))
            self.pins[name] = ((int(place.group(2)) + dx) / self.scale, (int(place.group(3)) + dy) / self.scale, layer.group(1))

    def section(self, text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{self.path} has no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    def core(self):
        if not self.rows:
            raise CannotRun(f"{self.path} has no rows")
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[4] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise CannotRun(f"{self.path} has a single row height")
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return left, bottom, right, heights[-1] + row_height


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_lefs(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no LEF {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def verdict(self, name, faults, summary):
        if faults:
            print(f"targets: FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
            self.failed.append(name)
        else:
            print(f"targets: pass {name}: {summary}")
            self.passed.append(name)


def check_utilization(arguments, report, sizes):
    design = Def(arguments.shard_def)
    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom)
    area = 0.0
    unknown = set()
    for master, _ in design.components.values():
        if FILL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise CannotRun(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    utilization = 100 * area / core_area
    low, high = arguments.utilization_band
    faults = [] if low <= utilization <= high else [f"{utilization:.1f}% lies outside {low:g} to {high:g}%"]
    report.verdict("utilization", faults, f"{utilization:.1f}% of the shard core ({area:.1f} of {core_area:.1f} um2, "
                   f"without fill), target {UTILIZATION_TARGET:g}%, band {low:g} to {high:g}%, from {design.path}")


def check_channels(arguments, report, sizes):
    design = Def(arguments.top_def)
    if "fte_shard" not in sizes:
        raise CannotRun("no LEF size for fte_shard")
    width, height, _ = sizes["fte_shard"]
    boxes = {}
    faults = []
    for name in SHARDS:
        if name not in design.components or design.components[name][1] is None:
            raise CannotRun(f"{name} is not placed in {design.path}")
        x, y, orient = design.components[name][1]
        if orient in ("W", "E", "FW", "FE"):
            faults.append(f"{name} is turned ({orient})")
        boxes[name] = (x, y, x + width, y + height)
    centre = (design.die[0] + design.die[2]) / 2
    sides = {"west": [], "east": []}
    for name, box in boxes.items():
        sides["west" if box[0] + box[2] < 2 * centre else "east"].append(name)
    gaps = []
    for side, names in sides.items():
        if len(names) != 2:
            faults.append(f"{len(names)} shards on the {side} side: {', '.join(names)}")
            continue
        south, north = sorted(names, key=lambda name: boxes[name][1])
        gap = boxes[north][1] - boxes[south][3]
        gaps.append(gap)
        if gap < 0:
            faults.append(f"{south} and {north} overlap by {-gap:.3f} um")
        elif gap > CHANNEL_LIMIT_UM + 1e-6:
            faults.append(f"channel between {south} and {north} is {gap:.3f} um, over {CHANNEL_LIMIT_UM:g}")
    report.verdict("channels", faults, f"channels of {', '.join(f'{gap:.3f}' for gap in gaps)} um between the shards "
                   f"of each side, limit {CHANNEL_LIMIT_UM:g}, from {design.path}")


def threshold_counts(design):
    counts = {"SL": 0, "L": 0, "R": 0}
    for master, _ in design.components.values():
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not match or PHYSICAL.match(master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def check_slvt(arguments, report):
    shard = threshold_counts(Def(arguments.shard_def))
    top = threshold_counts(Def(arguments.top_def))
    chip = {kind: top.get(kind, 0) + len(SHARDS) * shard.get(kind, 0) for kind in set(shard) | set(top)}
    faults = []
    words = []
    for name, counts in (("shard", shard), ("top", top), ("chip", chip)):
        total = sum(counts.values())
        if not total:
            raise CannotRun(f"no standard cells counted for the {name}")
        share = 100 * counts["SL"] / total
        words.append(f"{name} {share:.1f}% of {total} (LVT {100 * counts['L'] / total:.1f}%)")
        if share > SLVT_LIMIT_PCT:
            faults.append(f"{name}: {counts['SL']} SLVT of {total} cells, {share:.1f}%")
    report.verdict("slvt", faults, f"SLVT {', '.join(words)}, limit {SLVT_LIMIT_PCT:g}%, fill and taps not counted")


def rail_drops(path):
    if not Path(path).is_file():
        raise CannotRun(f"no sign-off report {path}")
    data = json.loads(Path(path).read_text())
    ir = data.get("checks", {}).get("ir")
    if not ir:
        raise CannotRun(f"{path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"^drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"^\s*([-\d.eE+]+)\s*%", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        drops[match.group(1)] = float(value.group(1))
    if drops:
        return drops, "per rail"
    figure = data.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CannotRun(f"{path} has neither per-rail drops nor ir_drop_pct")
    return {"*": float(figure)}, "worst rail only"


def check_ir(arguments, report):
    shard, shard_kind = rail_drops(arguments.shard_report)
    top, top_kind = rail_drops(arguments.top_report)
    rails = sorted((set(shard) | set(top)) - {"*"}) or ["*"]
    faults = []
    words = []
    for rail in rails:
        if rail not in shard and "*" not in shard or rail not in top and "*" not in top:
            faults.append(f"{rail} is measured at one level only")
            continue
        low = shard.get(rail, shard.get("*"))
        high = top.get(rail, top.get("*"))
        total = low + high
        words.append(f"{rail} {low:.2f} + {high:.2f} = {total:.2f}%")
        if total > IR_LIMIT_PCT + 1e-9:
            faults.append(f"{rail}: shard {low:.2f}% and top {high:.2f}% add to {total:.2f}%, over {IR_LIMIT_PCT:g}%")
    report.verdict("ir", faults, f"static drop shard plus top: {', '.join(words) or 'none'}, limit {IR_LIMIT_PCT:g}% "
                   f"(shard {shard_kind}, top {top_kind})")


def section_text(text, title):
    match = re.search(rf"^{re.escape(title)}\n[-=~^]+\n(.*?)(?=^\S[^\n]*\n[-=~^]{{3,}}\n|\Z)", text, re.M | re.S)
    if not match:
        raise CannotRun(f"the interface has no section '{title}'")
    return " ".join(match.group(1).split())


def names_in(text):
    return re.findall(r"``([^`]+)``", text)


def interface_order(path):
    if not Path(path).is_file():
        raise CannotRun(f"no interface specification {path}")
    text = Path(path).read_text()
    order = section_text(text, "Pin order")
    south = re.search(r"south edge holds, from west to east: (.*?)\. ", order)
    lanes = re.search(r"Within a lane the order is (.*?) for a request and (.*?) for a response", order)
    north = re.search(r"north edge holds, from west to east: (.*?)\. ", order)
    groups = re.search(r"From south to north the groups are: (.*?)\. ", order + " ")
    if not (south and lanes and north and groups):
        raise CannotRun("the pin order section lacks a sentence on the south edge, the lanes, the north edge or the shard groups")
    request_fields = [word.strip() for word in re.split(r",\s*", lanes.group(1))]
    response_fields = [word.strip() for word in re.split(r",\s*", lanes.group(2))]

    def expand(name):
        lane = re.match(r"^(req|rsp)(\d)_\*$", name)
        if lane:
            fields = request_fields if lane.group(1) == "req" else response_fields
            return [f"{lane.group(1)}{lane.group(2)}_{field}" for field in fields]
        return [name]

    south_fields = [field for name in names_in(south.group(1)) for field in expand(name)]
    north_fields = []
    for name in names_in(north.group(1)):
        if name == "ahb_*":
            if "in the order of the port table" not in north.group(1):
                raise CannotRun("the north edge names ahb_* without an order")
            table = re.search(r"list-table:: Clocks, resets, AHB-Lite and scan(.*?)(?=\n\S)", text, re.S)
            if not table:
                raise CannotRun("the interface has no port table of clocks, resets, AHB-Lite and scan")
            for port in names_in(table.group(1)):
                port = re.sub(r"\[.*\]$", "", port)
                if port.startswith("ahb_") and port not in north_fields:
                    north_fields.append(port)
        else:
            north_fields.append(name)
    shard_groups = [names_in(part) for part in re.split(r"\),\s*", groups.group(1))]
    if not all(shard_groups) or len(shard_groups) < 2:
        raise CannotRun("the shard groups sentence is not a list of named groups")
    return south_fields, north_fields, shard_groups


def field_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def edge_of(design, location, tolerance=1.0):
    x, y = location[0], location[1]
    left, bottom, right, top = design.die
    for edge, distance in (("west", x - left), ("east", right - x), ("south", y - bottom), ("north", top - y)):
        if abs(distance) <= tolerance:
            return edge
    return "inside"


def check_pins(arguments, report, sizes):
    south_fields, north_fields, shard_groups = interface_order(arguments.interface)
    faults = []

    # top: each edge in the stated order, bits from the least significant up
    top = Def(arguments.top_def)
    edges = {"south": [], "north": []}
    for name, location in top.pins.items():
        if location is None:
            faults.append(f"top pin {name} is not placed")
            continue
        edge = edge_of(top, location)
        if edge not in edges:
            faults.append(f"top pin {name} is on the {edge} edge")
            continue
        edges[edge].append((location[0], name))
    for edge, fields in (("south", south_fields), ("north", north_fields)):
        pins = [name for _, name in sorted(edges[edge])]
        expected = sorted((name for name in pins if field_of(name) in fields),
                          key=lambda name: (fields.index(field_of(name)), bit_of(name)))
        strays = [name for name in pins if field_of(name) not in fields]
        for name in strays:
            faults.append(f"top pin {name} is on the {edge} edge, which the interface does not give it")
        present = {field_of(name) for name in pins}
        for field in fields:
            if field not in present:
                faults.append(f"top field {field} has no pin on the {edge} edge")
        ordered = [name for name in pins if name not in strays]
        for position, (seen, wanted) in enumerate(zip(ordered, expected)):
            if seen != wanted:
                faults.append(f"{edge} edge, pin {position + 1} from the west is {seen}, the interface puts {wanted} there")
                break

    # shard: every pin on one edge, groups in order from south to north
    shard = Def(arguments.shard_def)
    pins = []
    for name, location in shard.pins.items():
        if location is None:
            faults.append(f"shard pin {name} is not placed")
            continue
        if edge_of(shard, location) != "west":
            faults.append(f"shard pin {name} is on the {edge_of(shard, location)} edge, not the west edge")
        group = next((index for index, patterns in enumerate(shard_groups)
                      if any(re.fullmatch(pattern.replace("*", ".*"), field_of(name)) for pattern in patterns)), None)
        if group is None:
            faults.append(f"shard pin {name} is in no group of the interface")
            continue
        pins.append((location[1], group, name))
    last = (None, -1)
    for y, group, name in sorted(pins):
        if group < last[1]:
            faults.append(f"shard pin {name} ({', '.join(shard_groups[group])}) lies north of {last[0]} "
                          f"({', '.join(shard_groups[last[1]])})")
        if group >= last[1]:
            last = (name, group)

    # placements: the pin edge faces the spine, south to north kept
    if "fte_shard" not in sizes:
        raise CannotRun("no LEF size for fte_shard")
    width = sizes["fte_shard"][0]
    centre = (top.die[0] + top.die[2]) / 2
    for name in SHARDS:
        if name not in top.components or top.components[name][1] is None:
            faults.append(f"{name} is not placed in {top.path}")
            continue
        x, y, orient = top.components[name][1]
        if orient not in ("N", "FN"):
            faults.append(f"{name} is placed {orient}, which turns or flips its south-to-north pin order")
            continue
        pin_x = x if orient == "N" else x + width
        other_x = x + width if orient == "N" else x
        if abs(pin_x - centre) >= abs(other_x - centre):
            faults.append(f"{name} ({orient}) has its pin edge away from the spine")

    report.verdict("pins", faults, f"{len(edges['south'])} south and {len(edges['north'])} north pins of the top, "
                   f"{len(pins)} shard pins in {len(shard_groups)} groups, four placements, "
                   f"against the interface's pin order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shard-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--shard-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", default="")
    # a configuration held to a band of its own, such as the spare-cell base
    parser.add_argument("--utilization-band", nargs=2, type=float, metavar=("LOW", "HIGH"), default=UTILIZATION_BAND)
    arguments = parser.parse_args()
    if arguments.utilization_band[0] > arguments.utilization_band[1]:
        parser.error("--utilization-band takes the lower bound first")

    report = Report()
    try:
        sizes = read_lefs(arguments.lef)
    except CannotRun as error:
        print(f"targets: FAIL lef: {error}")
        return 1
    checks = {
        "utilization": lambda: check_utilization(arguments, report, sizes),
        "channels": lambda: check_channels(arguments, report, sizes),
        "slvt": lambda: check_slvt(arguments, report),
        "ir": lambda: check_ir(arguments, report),
        "pins": lambda: check_pins(arguments, report, sizes),
    }
    chosen = arguments.only.split(",") if arguments.only else list(checks)
    for name in chosen:
        if name not in checks:
            print(f"targets: FAIL no check named {name}")
            report.failed.append(name)
            continue
        try:
            checks[name]()
        except (CannotRun, OSError, ValueError, KeyError) as error:
            report.verdict(name, [str(error)], "could not run")
    print("targets: routing layers are not judged here: the sign-off command's routing check holds each level "
          "to its top_layer")
    if report.failed:
        print(f"targets: FAIL {len(report.failed)} of {len(chosen)}: {', '.join(report.failed)}")
        return 1
    print(f"targets: PASS {len(chosen)} of {len(chosen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
