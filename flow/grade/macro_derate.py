#!/usr/bin/env python3
"""Derive the 1.2 GHz grade's derate of the SRAM macros' arcs from the kit.

The macros have a typical Liberty view only. The grade times them as if their
delays scaled from typical to the slow and fast corners as the kit's own
standard cells do: for every combinational timing arc of the kit's RVT cells
(the AO, INVBUF, OA and SIMPLE libraries), the ratio of the cell_rise and
cell_fall table entries at SS and at FF to the same entries at TT. The median
ratio of each corner, times the 5% on-chip variation that every other cell
carries, gives the late (SS) and early (FF) derate.

Writes the derate as SDC. With --check it reads the grade's SDC files and
fails unless each holds exactly the two derived set_timing_derate lines for
*/fakeram* and no other derate naming the macros.
"""
import argparse
import gzip
import math
import re
import statistics
import sys

LIBRARIES = ["AO_RVT_{}_nldm_211120", "INVBUF_RVT_{}_nldm_220122", "OA_RVT_{}_nldm_211120",
             "SIMPLE_RVT_{}_nldm_211120"]
OCV_LATE = 1.05
OCV_EARLY = 0.95


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tables(text):
    """(cell, related pin, pin, table kind) -> list of values"""
    found = {}
    cell = pin = related = None
    kind = None
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1)
        match = re.match(r'(cell_rise|cell_fall)\s*\(', line)
        if match:
            kind = match.group(1)
        if kind and line.startswith("values"):
            block = line
            while not block.rstrip().endswith(";"):
                index += 1
                block += lines[index].strip()
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", block[len("values"):])]
            found[(cell, related, pin, kind)] = numbers
            kind = None
        index += 1
    return found


def corner_ratios(platform, corner):
    ratios = []
    for name in LIBRARIES:
        typical = tables(read(f"{platform}/lib/NLDM/asap7sc7p5t_{name.format('TT')}.lib.gz"))
        other = tables(read(f"{platform}/lib/NLDM/asap7sc7p5t_{name.format(corner)}.lib.gz"))
        for key, values in typical.items():
            cell = key[0].replace("_TT", "").replace("_ASAP7_75t_R", "")
            match = [found for found in other if found[0].replace(f"_{corner}", "").replace("_ASAP7_75t_R", "") == cell
                     and found[1:] == key[1:]]
            if not match:
                continue
            corner_values = other[match[0]]
            if len(corner_values) != len(values):
                continue
            ratios.extend(b / a for a, b in zip(values, corner_values) if a > 0 and b > 0)
    if not ratios:
        sys.exit(f"macro_derate: FAIL no timing arcs read at {corner}")
    return ratios


def macro_derates(path):
    """set_timing_derate commands of an SDC that name the macros, spaces normalized"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        for command in line.split(";"):
            words = command.split()
            if words and words[0] == "set_timing_derate" and "fakeram" in command:
                found.append(" ".join(words))
    return found


def check_sdc(path, derived):
    try:
        found = macro_derates(path)
    except OSError as error:
        print(f"macro_derate: FAIL {path}: {error.strerror}")
        return False
    faults = []
    for line in derived:
        if line not in found:
            faults.append(f"derived derate missing: {line}")
        elif found.count(line) > 1:
            faults.append(f"derived derate given {found.count(line)} times: {line}")
    for line in found:
        if line not in derived:
            faults.append(f"macro derate not derived from the kit: {line}")
    for fault in faults:
        print(f"macro_derate: FAIL {path}: {fault}")
    if not faults:
        print(f"macro_derate: pass {path}: the two derived lines and no other macro derate")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", help="SDC to write")
    parser.add_argument("--check", nargs="+", default=[], help="SDC files that must carry the derived derate")
    args = parser.parse_args()

    slow = corner_ratios(args.platform, "SS")
    fast = corner_ratios(args.platform, "FF")
    slow_median = statistics.median(slow)
    fast_median = statistics.median(fast)
    late = math.ceil(slow_median * OCV_LATE * 100) / 100
    early = math.floor(fast_median * OCV_EARLY * 100) / 100
    derived = [f"set_timing_derate -early {early:.2f} -cell_delay [get_lib_cells */fakeram*]",
               f"set_timing_derate -late {late:.2f} -cell_delay [get_lib_cells */fakeram*]"]
    text = (
        "# Generated by flow/grade/macro_derate.py from the kit's RVT Liberty views; do not edit.\n"
        f"# SS/TT delay ratio, median of {len(slow)} table entries: {slow_median:.3f}\n"
        f"# FF/TT delay ratio, median of {len(fast)} table entries: {fast_median:.3f}\n"
        f"# late = SS/TT x {OCV_LATE}, early = FF/TT x {OCV_EARLY}, the on-chip variation of every other cell\n"
        + "".join(f"{line}\n" for line in derived))
    print(f"macro_derate: SS/TT {slow_median:.3f} ({len(slow)} entries), FF/TT {fast_median:.3f} "
          f"({len(fast)} entries), late {late:.2f}, early {early:.2f}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if args.check:
        failed = [path for path in args.check if not check_sdc(path, derived)]
        if failed:
            sys.exit(f"macro_derate: FAIL {len(failed)} of {len(args.check)} SDC files")
        print(f"macro_derate: PASS {len(args.check)} SDC files")


if __name__ == "__main__":
    main()
