#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "power_groups:"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_)")
ASIDE = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"{PREFIX} FAIL {message}")
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG") and ".u_clock_gate." in instance:
        return "macro clock gates"
    if cell.startswith("ICG"):
        return "register clock gates"
    if CLOCK_BUFFER.match(instance):
        return "clock tree buffers"
    if instance.startswith("spare_"):
        return "spare cells"
    if SEQUENTIAL.match(cell):
        # registers by the unit of the first level of their name
        unit = instance.split(".")[0] if "." in instance else "(top level)"
        return f"registers {unit}"
    if ASIDE.match(cell):
        return "taps and fill"
    return "logic"


def read(path):
    groups = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number")
            entry = groups.setdefault(group_of(fields[0], fields[1]), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            count += 1
    if not count:
        fail(f"{path} lists no instance")
    return groups


def main():
    parser = argparse.ArgumentParser(description="instance power of sign-off reports by group")
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "TSV"), required=True)
    args = parser.parse_args()
    reports = [(label, read(path)) for label, path in args.report]

    names = sorted({name for _, groups in reports for name in groups},
                   key=lambda name: (not name.startswith("macro"), name.startswith("logic"), name))
    width = max(len(name) for name in names)
    print(f"{PREFIX} instance power in mW by group (count, total; internal + switching + leakage)")
    print(f"{'group':<{width}}" + "".join(f"  {label:>22}" for label, _ in reports))
    for name in names:
        cells = []
        for _, groups in reports:
            entry = groups.get(name)
            cells.append(f"{entry[0]:>7} {entry[4] * 1e3:>8.3f} mW" if entry else f"{'-':>22}")
        print(f"{name:<{width}}" + "".join(f"  {cell:>22}" for cell in cells))
    totals = [sum(entry[4] for entry in groups.values()) * 1e3 for _, groups in reports]
    print(f"{'total':<{width}}" + "".join(f"  {total:>19.3f} mW" for total in totals))
    print(f"{PREFIX} PASS {len(reports)} reports read")


if __name__ == "__main__":
    main()
