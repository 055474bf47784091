"""The hand-off's MANIFEST.txt: what each file is, the SRAM cells that its GDS
files leave empty and where they stand, and how sign-off's DRC and LVS took
them, quoted from the sign-off reports.

The empty cells and their placements are read from the GDS files themselves,
and a sign-off report is quoted only where its inputs name the same GDS (by
sha256) that the hand-off holds. Runs with KLayout's Python module.
"""
import argparse
import hashlib
import json
import os
import sys

import klayout.db as db

DESCRIPTIONS = [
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
       "Written by make handoff (flow/handoff/manifest.py). Views of fte_shard and fte_top as frozen, and",
       "of the shard (fte_shard_eco) and the top's GDS (fte_top_eco) after the late change. The SDC files",
       "stand alone: the timer wrote them from the routed layouts, and each was read once with its",
       "netlist and Liberty views in a session that took nothing from the project (checks/).", ""]

out += ["SRAM macros: empty cells in every GDS", "-------------------------------------",
        "The kit has LEF and Liberty views of its SRAM models and no layout, so each GDS below holds the",
        "SRAM masters as empty cells, under their own names. Chip assembly must merge in one SRAM layout",
        "for each of these cell names, drawn to the cell's LEF (origin, size and pins), before DRC, LVS",
        "and tape-out. The instances stand where the GDS places them: below, each reference as the GDS",
        "holds it (origin, rotation, mirror). The shard's routed DEF places the same instances by their",
        "lower-left corner (FN for the mirrored ones). At the top they are reached through fte_top's four",
        "placements of fte_shard, 20 SRAM instances in all.", ""]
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

out += ["Files", "-----", ""]
width = max(len(relative) for relative in files)
for relative in files:
    size = os.path.getsize(os.path.join(args.handoff, relative))
    out.append(f"{relative:<{width}}  {size:>10}  {hashes[relative]}  {describe(relative)}")

with open(args.output, "w") as channel:
    channel.write("\n".join(out) + "\n")
print(f"manifest: {len(files)} files listed in {args.output}")
