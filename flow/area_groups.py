import argparse
import fnmatch
import re
import sys

GROUPS = ["macros", "registers", "hold cells", "clock tree", "spares", "taps", "logic"]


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
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def components(def_path):
    inside = False
    pending = ""
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) >= 3 and words[0] == "-":
                yield words[1], words[2]


def group_of(name, master):
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("hold"):
        return "hold cells"
    if master.startswith("ICG") or name.startswith("clkbuf") or name.startswith("clkload") \
            or name.startswith("sram_clock"):
        return "clock tree"
    if re.match(r"(SDF|DFF|ASYNC_DFF)", master):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    area = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    unknown = set()
    seen = 0
    for name, master in components(args.def_path):
        seen += 1
        if fnmatch.fnmatch(master, "FILLER*") or fnmatch.fnmatch(master, "DECAP*"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        group = group_of(name, master)
        area[group] += sizes[master]
        count[group] += 1
    if not seen:
        print(f"area_groups: FAIL no components in {args.def_path}")
        return 1
    if unknown:
        print(f"area_groups: FAIL no LEF size for {', '.join(sorted(unknown))}")
        return 1
    total = sum(area.values())
    label = f" {args.label}" if args.label else ""
    for group in GROUPS:
        print(f"area_groups{label}: {group:<10} {count[group]:6d} cells {area[group]:9.1f} um2")
    print(f"area_groups{label}: total      {sum(count.values()):6d} cells {total:9.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
