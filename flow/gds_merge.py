import argparse
import fnmatch
import os
import struct
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and block GDS files")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay without layout, as patterns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    # cells come as empty ghost cells, to be filled from the GDS files below
    lefdef.macro_resolution_mode = 2
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

    # Each GDS goes into a layout of its own, and only the cells that the DEF
    # uses and that are still empty are copied, so that cells shared between
    # a block's GDS and the cell libraries are not drawn twice.
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for cell in list(layout.each_cell()):
            if not cell.is_ghost_cell():
                continue
            found = source.cell(cell.name)
            if found is None:
                continue
            cell.ghost_cell = False
            cell.copy_tree(found)
            print(f"gds_merge: {cell.name} from {path}")

    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell() or (cell.bbox().empty() and cell.cell_index() != top.cell_index()):
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells without layout: {' '.join(sorted(missing)[:20])}")

    layout.write(args.output)
    stamped = set_time_stamps(args.output, FIXED_TIME)
    print(f"gds_merge: wrote {args.output}, top cell {args.top}, {stamped} time stamps set to "
          + "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*FIXED_TIME))


# Every BGNLIB and BGNSTR record carries two dates (modified, accessed), which
# the writer takes from the clock. They are set to one fixed time, so that a
# rebuild gives the same bytes and a hash identifies a layout.
FIXED_TIME = (2000, 1, 1, 0, 0, 0)
DATED_RECORDS = (0x0102, 0x0502)


def set_time_stamps(path, fixed):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    stamp = struct.pack(">12h", *fixed, *fixed)
    offset = 0
    count = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if record in DATED_RECORDS:
            if length != 28:
                sys.exit(f"gds_merge: dated record of {length} bytes at {offset} in {path}")
            data[offset + 4:offset + 28] = stamp
            count += 1
        if record == 0x0400:
            break
        offset += length
    if count == 0:
        sys.exit(f"gds_merge: no dated records in {path}")
    with open(path, "wb") as handle:
        handle.write(data)
    return count


if __name__ == "__main__":
    main()
