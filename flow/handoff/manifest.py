import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from compare_release import Unreadable, compare_gds  # noqa: E402

DESCRIPTIONS = [
    ("fte_top_spare*/6_final.v", "routed netlist, release 1.0's top kept as built"),
    ("fte_top_spare*/6_final.spef", "parasitics of the routed layout, release 1.0's top kept as built"),
    ("fte_top_lp/6_final.v", "routed netlist, release 1.0's top kept as built"),
    ("fte_top_lp/6_final.spef", "parasitics of the routed layout, release 1.0's top kept as built"),
    ("fte_top_pair/6_final.v", "routed netlist, release 1.0's top kept as built"),
    ("fte_top_pair/6_final.spef", "parasitics of the routed layout, release 1.0's top kept as built"),
    ("*/6_final.gds", "layout, GDS (SRAM cells empty, see above)"),
    ("*/6_final.v", "routed netlist"),
    ("*/6_final.spef", "parasitics of the routed layout, one extraction for every corner"),
    ("*/fte_shard.lef", "LEF abstract of the shard"),
    ("*/fte_top.lef", "LEF abstract of the top"),
    ("*/fte_*_slow.lib", "Liberty view at SS, from the func constraints"),
    ("*/fte_*_typical.lib", "Liberty view at TT, from the func constraints"),
    ("*/fte_*_fast.lib", "Liberty view at FF, from the func constraints"),
    ("*/fte_*_power_*.txt", "total power at the corner, default activity (W)"),
    ("*/*_budget.*.slow.sdc", "boundary budget of the mode at SS: clock, port delays by port group, drive and load"),
    ("*/*_budget.*.fast.sdc", "boundary budget of the mode at FF: clock, port delays by port group, drive and load"),
    ("*/fte_*.func.slow.sdc", "constraints of the func mode at SS, standalone, written by the timer"),
    ("*/fte_*.func.fast.sdc", "constraints of the func mode at FF, standalone, written by the timer"),
    ("*/fte_*.shift.slow.sdc", "constraints of the shift mode at SS, standalone, written by the timer"),
    ("*/fte_*.shift.fast.sdc", "constraints of the shift mode at FF, standalone, written by the timer"),
    ("*/pin_order.txt", "pin order by edge"),
    ("*/abstract_*.log", "log of the abstract's session"),
    ("*/write_sdc.*.log", "log of the session that wrote the SDC"),
    ("checks/*.log", "log of the hand-off check of one SDC"),
    ("checks/*.txt", "check_setup report of one SDC (empty when clean)"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(relative):
    from fnmatch import fnmatch
    for pattern, text in DESCRIPTIONS:
        if fnmatch(relative, pattern):
            return text
    return ""


def empty_cells(path):
    """{cell: [(parent, x um, y um, orientation)]} for every cell without shapes that is placed"""
    layout = db.Layout()
    layout.read(path)
    found = {}
    for cell in layout.each_cell():
        if not cell.bbox().empty() or cell.is_top():
            continue
        places = []
        for instance in cell.each_parent_inst():
            trans = instance.child_inst().dcplx_trans
            places.append((layout.cell(instance.parent_cell_index()).name, trans.disp.x, trans.disp.y,
                           f"R{int(trans.angle)}{', mirrored about x first' if trans.is_mirror() else ''}"))
        found[cell.name] = sorted(places)
    return found


# the 1.2 GHz grade's levels, each against release 1.0's level of the same design
GRADE_LEVELS = {"fte_shard_1g2": "fte_shard", "fte_top_1g2": "fte_top"}
MODE_CORNERS = [f"{mode}.{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]


def level_views(level, release):
    """(file, release 1.0 file, kind) of each view of a grade or spare level"""
    views = [(f"{release}.lef", f"{release}.lef", "lef"), ("pin_order.txt", "pin_order.txt", "pins")]
    views += [(f"{release}_{corner}.lib", f"{release}_{corner}.lib", "bytes") for corner in ("slow", "typical", "fast")]
    views += [(f"{level}.{variant}.sdc", f"{release}.{variant}.sdc", "sdc") for variant in MODE_CORNERS]
    if release == "fte_shard":
        views += [(f"{level}_budget.{variant}.sdc", f"{release}_budget.{variant}.sdc", "sdc") for variant in MODE_CORNERS]
    views += [("6_final.v", "6_final.v", "bytes"), ("6_final.spef", "6_final.spef", "bytes"),
              ("6_final.gds", "6_final.gds", "gds")]
    return [(f"{level}/{grade}", f"{release}/{other}", kind) for grade, other, kind in views]


# The spare-cell shard and its metal-only change, each against release 1.0's
# shard, and release 1.0's top kept around each. The top was routed against
# release 1.0's shard abstract and stays as built, so the views in SPARE_KEPT
# must equal release 1.0's.
# The low-power grade's and the two-slot derivative's shards and tops are laid
# out the same way.
SPARE_LEVELS = {"fte_shard_spare": "fte_shard", "fte_shard_spare_eco": "fte_shard",
                "fte_top_spare": "fte_top", "fte_top_spare_eco": "fte_top",
                "fte_shard_lp": "fte_shard", "fte_top_lp": "fte_top",
                "fte_shard_pair": "fte_shard", "fte_top_pair": "fte_top"}
SPARE_KEPT = {"fte_shard": ("fte_shard.lef", "pin_order.txt"),
              "fte_top": ("fte_top.lef", "pin_order.txt", "6_final.v", "6_final.spef")}
LATENCY = re.compile(r"^# (\S+) mean insertion delay: (\S+) ps at SS, (\S+) ps at FF$")


def insertion_delays(handoff, level):
    """{clock: (SS ps, FF ps)} from the headers of a level's SDC files, which must agree"""
    found = None
    for variant in MODE_CORNERS:
        path = os.path.join(handoff, level, f"{level}.{variant}.sdc")
        delays = {}
        for line in open(path):
            if match := LATENCY.match(line.rstrip("\n")):
                delays[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        if not delays:
            raise Unreadable(f"{level}/{level}.{variant}.sdc states no mean insertion delay")
        if found is not None and delays != found:
            raise Unreadable(f"{level}/{level}.{variant}.sdc states other insertion delays than {level}.{MODE_CORNERS[0]}.sdc")
        found = delays
    return found


def read_lef(path):
    """(SIZE words, {pin: its lines}, set of OBS layers)"""
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin:
            pins[pin].append(" ".join(words))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            obstructions.add(words[1].rstrip(";"))
    if size is None or not pins:
        raise Unreadable(f"{path} holds no SIZE or no PIN")
    return size, pins, obstructions


def content_lines(path, kind):
    lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    return [line for line in lines if line.strip()] if kind == "pins" else lines


def compare_view(grade, release, kind, subject="the grade's GDS"):
    """(equal, text)"""
    if kind == "lef":
        grade_size, grade_pins, grade_obs = read_lef(grade)
        release_size, release_pins, release_obs = read_lef(release)
        if grade_size != release_size:
            return False, f"SIZE {grade_size} against {release_size}"
        changed = sorted(name for name in set(grade_pins) | set(release_pins)
                         if grade_pins.get(name) != release_pins.get(name))
        if changed:
            return False, f"SIZE {grade_size} equal, {len(changed)} pins differ, such as {changed[0]}"
        text = f"SIZE {grade_size} and {len(grade_pins)} pins (direction, use, layers and shapes) equal"
        if open(grade, "rb").read() == open(release, "rb").read():
            return True, text + ", the file identical"
        added = " ".join(sorted(grade_obs - release_obs)) or "none"
        removed = " ".join(sorted(release_obs - grade_obs)) or "none"
        return True, text + f"; the obstructions differ (layers added: {added}; removed: {removed})"
    if kind in ("pins", "sdc"):
        grade_lines, release_lines = content_lines(grade, kind), content_lines(release, kind)
        if grade_lines == release_lines:
            what = "pins by edge, position and layer" if kind == "pins" else "lines besides comments"
            return True, f"{len(grade_lines)} {what} equal"
        first = next((index for index, (a, b) in enumerate(zip(grade_lines, release_lines)) if a != b),
                     min(len(grade_lines), len(release_lines)))
        shown = grade_lines[first][:72] if first < len(grade_lines) else "the end of the file"
        return False, f"{len(grade_lines)} lines against {len(release_lines)} besides comments, the first to differ: {shown}"
    if kind == "gds":
        equal, text = compare_gds(release, grade)
        return equal, text.replace("the build ends", f"{subject} ends")
    grade_bytes, release_bytes = open(grade, "rb").read(), open(release, "rb").read()
    if grade_bytes == release_bytes:
        return True, "byte for byte equal"
    first = next((index for index, (a, b) in enumerate(zip(grade_bytes.splitlines(), release_bytes.splitlines()))
                  if a != b), None)
    where = f"from line {first + 1}" if first is not None else "in length"
    return False, f"{len(grade_bytes)} bytes against {len(release_bytes)}, differs {where}"


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH of a sign-off report.json")
parser.add_argument("--output", required=True)
args = parser.parse_args()

files = []
for root, _, names in os.walk(args.handoff):
    for name in names:
        path = os.path.join(root, name)
        relative = os.path.relpath(path, args.handoff)
        if relative != os.path.basename(args.output):
            files.append(relative)
files.sort()
hashes = {relative: sha256(os.path.join(args.handoff, relative)) for relative in files}

out = ["Jerboa-FTE hand-off", "===================", "",
       "Written by make handoff (flow/handoff/manifest.py). Views of fte_shard and fte_top as frozen, of",
       "the shard (fte_shard_eco, with its own SDC and budgets) and the top's GDS (fte_top_eco) after the",
       "late change, and of both levels of the 1.2 GHz speed grade (fte_shard_1g2, fte_top_1g2). The SDC",
       "files stand alone: the timer wrote them from the routed layouts, and each was read once with its",
       "netlist and Liberty views in a session that took nothing from the project (checks/).", "",
       "The spare-cell shard (fte_shard_spare), the late change made on it in metal only",
       "(fte_shard_spare_eco) and release 1.0's top kept around each (fte_top_spare, fte_top_spare_eco)",
       "are compared with release 1.0 in a section of their own, as are the low-power grade (fte_shard_lp,",
       "fte_top_lp) and the two-slot derivative (fte_shard_pair, fte_top_pair).", ""]

out += ["SRAM macros: empty cells in every GDS", "-------------------------------------",
        "The kit has LEF and Liberty views of its SRAM models and no layout, so each GDS below holds the",
        "SRAM masters as empty cells, under their own names. Chip assembly must merge in one SRAM layout",
        "for each of these cell names, drawn to the cell's LEF (origin, size and pins), before DRC, LVS",
        "and tape-out. The instances stand where the GDS places them: below, each reference as the GDS",
        "holds it (origin, rotation, mirror). The shard's routed DEF places the same instances by their",
        "lower-left corner (FN for the mirrored ones). At the top they are reached through fte_top's four",
        "placements of fte_shard, 20 SRAM instances in all, or 12 in fte_top_pair.", ""]
for relative in files:
    if not relative.endswith(".gds"):
        continue
    cells = empty_cells(os.path.join(args.handoff, relative))
    if not cells:
        out.append(f"{relative}: no empty cells")
        continue
    out.append(f"{relative}: {len(cells)} empty cells")
    for name, places in sorted(cells.items()):
        out.append(f"  {name}, {len(places)} reference{'s' if len(places) != 1 else ''}")
        for parent, x, y, orientation in places:
            out.append(f"    in {parent} at ({x:.3f}, {y:.3f}) um, {orientation}")
    out.append("")

out += ["How sign-off took the SRAM cells", "--------------------------------",
        "Quoted from the sign-off command's reports (report.json, checks drc and lvs) where their inputs",
        "hold the GDS of this hand-off:", ""]
for item in args.report:
    level, path = item.split("=", 1)
    gds = f"{level}/6_final.gds"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"manifest: FAIL can't read the report {path}: {error}")
        sys.exit(1)
    same = [key for key, value in report.get("inputs", {}).items()
            if key.endswith(gds) and value == hashes.get(gds)]
    if not same:
        out.append(f"{level}: the report in {path} is of another GDS than {gds}, so it is not quoted")
        out.append("")
        continue
    bars = "under the release bars" if report.get("release") else "not under the release bars"
    out.append(f"{level}: verdict {report.get('verdict')}, {bars}, on the hand-off's {gds} (sha256 {hashes[gds][:12]})")
    for check in ("drc", "lvs"):
        entry = report["checks"][check]
        out.append(f"  {check}: {entry['status']}")
        for note in entry.get("notes", []):
            out.append(f'    note: "{note}"')
        for part in entry.get("items", []):
            out.append(f"    {part['name']}: {part['status']}, \"{part['text']}\"")
    out.append("")

out += ["Speed grade at 1.2 GHz against release 1.0", "------------------------------------------",
        "Each view of the grade is compared here with release 1.0's view of the same level: the LEF by",
        "its SIZE and pins, the pin order by its pin lines, the SDC and budget files by their lines",
        "besides comments, the GDS record by record with the dates of BGNLIB and BGNSTR set aside, and",
        "every other view byte for byte.", ""]
groups = {True: [], False: [], None: []}
for level, release in GRADE_LEVELS.items():
    for grade, other, kind in level_views(level, release):
        absent = [name for name, path in (("the grade's view", grade), ("release 1.0's view", other))
                  if path not in hashes]
        if absent:
            groups[None].append((grade, other, f"{' and '.join(absent)} not in the hand-off"))
            continue
        try:
            equal, text = compare_view(os.path.join(args.handoff, grade), os.path.join(args.handoff, other), kind)
        except (OSError, Unreadable) as error:
            equal, text = None, f"can't be compared: {error}"
        groups[equal].append((grade, other, text))
for equal, title in ((True, "Equal to release 1.0"), (False, "Different from release 1.0"), (None, "Missing or not comparable")):
    if not groups[equal]:
        continue
    out.append(f"{title}:")
    width = max(len(grade) for grade, _, _ in groups[equal])
    for grade, other, text in groups[equal]:
        out.append(f"  {grade:<{width}}  against {other}: {text}")
    out.append("")

out += ["Spare-cell configurations against release 1.0", "---------------------------------------------",
        "Each view of the spare-cell levels is compared with release 1.0's view of the same level, as",
        "for the grade. The tops keep release 1.0's layout, netlist and SPEF, and were routed against",
        "release 1.0's shard abstract, so the LEF abstracts, the pin orders and the tops' netlists and",
        "SPEF must equal release 1.0's, and a difference there fails the listing. The tops' SDC are",
        "written from release 1.0's layout and constraints, with the delays resolved at the top's own",
        "registers, so they are expected to equal release 1.0's too. The Liberty views, the shards' SDC,",
        "budgets, netlists and SPEF, and every GDS are expected to differ.", ""]
spare_groups = {True: [], False: [], "kept": [], None: []}
for level, release in SPARE_LEVELS.items():
    for view, other, kind in level_views(level, release):
        absent = [name for name, path in (("the spare view", view), ("release 1.0's view", other))
                  if path not in hashes]
        if absent:
            spare_groups[None].append((view, other, f"{' and '.join(absent)} not in the hand-off"))
            continue
        try:
            equal, text = compare_view(os.path.join(args.handoff, view), os.path.join(args.handoff, other), kind,
                                       "the spare level's GDS")
        except (OSError, Unreadable) as error:
            spare_groups[None].append((view, other, f"can't be compared: {error}"))
            continue
        if not equal and os.path.basename(view) in SPARE_KEPT[release]:
            equal = "kept"
        spare_groups[equal].append((view, other, text))

# insertion delays, from the SDC headers of the spare levels and of release 1.0's
delays = {}
for level in ["fte_shard", *[name for name, release in SPARE_LEVELS.items() if release == "fte_shard"],
              "fte_top", *[name for name, release in SPARE_LEVELS.items() if release == "fte_top"]]:
    try:
        delays[level] = insertion_delays(args.handoff, level)
    except (OSError, Unreadable) as error:
        spare_groups[None].append((f"{level}'s SDC", None, f"insertion delays unread: {error}"))

titles = ((True, "Equal to release 1.0"), (False, "Different from release 1.0"),
          ("kept", "Different from release 1.0, though they must be equal"), (None, "Missing or not comparable"))
for key, title in titles:
    if not spare_groups[key]:
        continue
    out.append(f"{title}:")
    width = max(len(view) for view, _, _ in spare_groups[key])
    for view, other, text in spare_groups[key]:
        if other:
            out.append(f"  {view:<{width}}  against {other}: {text}")
        else:
            out.append(f"  {view}: {text}")
    out.append("")

if "fte_shard" in delays and "core_clk" in delays["fte_shard"]:
    release_ss = f"{delays['fte_shard']['core_clk'][0]:.1f} ps"
else:
    release_ss = "unread"
out += ["Mean clock insertion delay of each level at its registers, macros and clock gates aside, as the",
        "headers of its four SDC files state it. The top's clock tree stays as release 1.0 built it around",
        f"a shard whose own tree reads {release_ss} at SS, so a spare shard's difference from that mean",
        "arrives as skew between the spine's registers and the shard's.", ""]
width = max(len(level) for level in delays) if delays else 0
for level, clocks in delays.items():
    release = SPARE_LEVELS.get(level)
    for clock, (slow, fast) in clocks.items():
        line = f"  {level:<{width}}  {clock:<8}  {slow:6.1f} ps at SS, {fast:6.1f} ps at FF"
        if release is None:
            line += "  (release 1.0)"
        elif release in delays and clock in delays[release]:
            base_slow, base_fast = delays[release][clock]
            line += f"  ({slow - base_slow:+.1f} ps at SS and {fast - base_fast:+.1f} ps at FF against release 1.0)"
        else:
            line += "  (release 1.0's unread)"
        out.append(line)
out.append("")

out += ["Files", "-----", ""]
width = max(len(relative) for relative in files)
for relative in files:
    size = os.path.getsize(os.path.join(args.handoff, relative))
    out.append(f"{relative:<{width}}  {size:>10}  {hashes[relative]}  {describe(relative)}")

with open(args.output, "w") as channel:
    channel.write("\n".join(out) + "\n")
print(f"manifest: {len(files)} files listed in {args.output}")
# missing or differing views fail the script after the listing is written
failed = False
if groups[None]:
    print(f"manifest: FAIL {len(groups[None])} views of the 1.2 GHz grade missing or not comparable, "
          f"such as {groups[None][0][0]}")
    failed = True
for key, words in ((None, "missing or not comparable"), ("kept", "different from release 1.0's")):
    if spare_groups[key]:
        view, _, text = spare_groups[key][0]
        print(f"manifest: FAIL {len(spare_groups[key])} views of the spare-cell levels {words}, "
              f"such as {view}: {text}")
        failed = True
if failed:
    sys.exit(1)
