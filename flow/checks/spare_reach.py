import argparse
import re
import sys


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def placed_components(def_path):
    units = None
    inside = False
    pending = ""
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              pending, re.S)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                yield name.replace("\\", ""), master, int(x), int(y), orient
    if units is None:
        raise ValueError(f"{def_path} has no UNITS DISTANCE MICRONS")


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    registers = []
    spares = {}
    units = 1000.0
    with open(args.def_path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                break
    for name, master, x, y, orient in placed_components(args.def_path):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if name.startswith("spare_"):
            if not name.endswith("_tie"):
                spares.setdefault(master, []).append(centre)
        elif re.match(r"(SDF|DFF)", master):
            registers.append((name, centre))
    if not spares:
        print(f"spare_reach: FAIL no spare cells in {args.def_path}")
        return 1
    if not registers:
        print(f"spare_reach: FAIL no registers in {args.def_path}")
        return 1

    worst = {}
    for name, (x, y) in registers:
        reach = max(min(abs(x - sx) + abs(y - sy) for sx, sy in places) for places in spares.values())
        unit = unit_of(name)
        if unit not in worst or reach > worst[unit][0]:
            worst[unit] = (reach, name)
    overall = max(worst.values())
    for unit in sorted(worst):
        reach, name = worst[unit]
        print(f"spare_reach: {unit:<10} every kind within {reach:5.1f} um ({name})")
    print(f"spare_reach: {len(registers)} registers, {sum(len(p) for p in spares.values())} spare cells "
          f"of {len(spares)} kinds")
    if overall[0] > args.reach:
        print(f"spare_reach: FAIL {overall[1]} is {overall[0]:.1f} um from a spare of some kind, "
              f"reach {args.reach:.1f} um")
        return 1
    print(f"spare_reach: PASS every register within {overall[0]:.1f} um of a spare of every kind, "
          f"reach {args.reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
