import argparse
import bisect
import os
import struct
import sys

# The ECO and spare tops keep the top's own layout, so they have no netlist of
# their own and only their DEF and the GDS merged around their shard are
# compared. The spare base takes release 1.0's synthesis, compared there.
LEVELS = {
    "fte_shard": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_shard_eco": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_top": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_top_eco": ["6_final.def", "6_final.gds"],
    "fte_shard_1g2": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_top_1g2": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_shard_spare": ["6_final.v", "6_final.def", "6_final.gds"],
    "fte_shard_spare_eco": ["6_final.v", "6_final.def", "6_final.gds"],
    "fte_top_spare": ["6_final.def", "6_final.gds"],
    "fte_top_spare_eco": ["6_final.def", "6_final.gds"],
    "fte_shard_lp": ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"],
    "fte_top_lp": ["6_final.def", "6_final.gds"],
}
RELEASE_1_0 = ["fte_shard", "fte_shard_eco", "fte_top", "fte_top_eco"]

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE",
}
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# each of the two records holds two dates of six 16-bit words after its 4-byte head
DATED_LENGTH = 28


class Unreadable(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES.get(kind, f"record 0x{kind:02x}")


def records(data, path):
    """(offset, length, kind) of each record up to and with ENDLIB"""
    offset = 0
    size = len(data)
    unpack = struct.unpack_from
    while True:
        if offset + 4 > size:
            raise Unreadable(f"{path} ends at byte {size} without ENDLIB")
        length, kind = unpack(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > size:
            raise Unreadable(f"{path}: malformed record of {length} bytes at offset {offset}")
        yield offset, length, kind
        if kind == ENDLIB:
            return
        offset += length


def first_difference(one, other):
    size = min(len(one), len(other))
    one, other = memoryview(one), memoryview(other)
    step = 1 << 16
    for start in range(0, size, step):
        end = min(start + step, size)
        if one[start:end] != other[start:end]:
            return next(index for index in range(start, end) if one[index] != other[index])
    return size


def compare_gds(reference_path, build_path):
    """(equal, text)"""
    with open(reference_path, "rb") as channel:
        reference = bytearray(channel.read())
    with open(build_path, "rb") as channel:
        build = bytearray(channel.read())

    # The dates are blanked in both at the reference's dated records. While the
    # two agree byte for byte, those records stand at the same offsets in the
    # build, so the first differing byte is the first difference of records.
    layout = list(records(reference, reference_path))
    masked = {BGNLIB: 0, BGNSTR: 0}
    blank = bytes(DATED_LENGTH - 4)
    for offset, length, kind in layout:
        if kind in masked:
            if length != DATED_LENGTH:
                raise Unreadable(f"{reference_path}: {record_name(kind)} of {length} bytes at offset {offset}")
            masked[kind] += 1
            reference[offset + 4:offset + DATED_LENGTH] = blank
            if offset + DATED_LENGTH <= len(build):
                build[offset + 4:offset + DATED_LENGTH] = blank
    if not masked[BGNLIB]:
        raise Unreadable(f"{reference_path} holds no BGNLIB record")

    if reference == build:
        total = masked[BGNLIB] + masked[BGNSTR]
        return True, (f"equal, {total} dated records masked ({masked[BGNLIB]} BGNLIB, {masked[BGNSTR]} BGNSTR), "
                      f"all else equal in {len(layout)} records")

    first = first_difference(reference, build)
    number = bisect.bisect_right([offset for offset, _, _ in layout], first) - 1
    if number < 0 or first >= layout[-1][0] + layout[-1][1]:
        return False, f"differs at offset {first}, after ENDLIB"
    offset, length, kind = layout[number]
    if first == len(build):
        where = "where the build ends"
    elif first < offset + 4:
        where = "in the head"
    else:
        where = f"at byte {first - offset} of the record"
    return False, f"differs at record {number}, offset {offset}: {record_name(kind)} of {length} bytes, {where}"


def compare_bytes(reference_path, build_path):
    with open(reference_path, "rb") as channel:
        reference = channel.read()
    with open(build_path, "rb") as channel:
        build = channel.read()
    if reference == build:
        return True, f"equal, {len(build)} bytes"
    first = first_difference(reference, build)
    line = reference[:first].count(b"\n") + 1
    return False, (f"differs from byte {first} (line {line}), {len(reference)} bytes in the reference, "
                   f"{len(build)} in the build")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="build folder of the reference")
    parser.add_argument("--build", required=True, help="build folder to compare")
    parser.add_argument("--levels", nargs="+", default=RELEASE_1_0, choices=list(LEVELS))
    args = parser.parse_args()

    failures = 0
    total = 0
    for level in args.levels:
        for name in LEVELS[level]:
            total += 1
            relative = f"{level}/{name}"
            reference_path = os.path.join(args.reference, relative)
            build_path = os.path.join(args.build, relative)
            absent = [where for where, path in (("reference", reference_path), ("build", build_path))
                      if not os.path.isfile(path)]
            if absent:
                print(f"{relative}: missing in the {' and the '.join(absent)}")
                failures += 1
                continue
            try:
                if name.endswith(".gds"):
                    equal, text = compare_gds(reference_path, build_path)
                else:
                    equal, text = compare_bytes(reference_path, build_path)
            except (OSError, Unreadable) as error:
                equal, text = False, f"differs: can't be read ({error})"
            print(f"{relative}: {text}")
            failures += not equal

    if failures:
        print(f"compare_release: FAIL {failures} of {total} files differ or are missing, against {args.reference}")
        sys.exit(1)
    print(f"compare_release: PASS {total} files equal to {args.reference}")


if __name__ == "__main__":
    main()
