import argparse
import os
import struct


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def real8(value):
    """GDS eight-byte real: sign, excess-64 exponent of 16, 56-bit mantissa"""
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(round(value * (1 << 56))))


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def library(date, corner):
    dates = struct.pack(">12h", *date, *date)
    rectangles = [(0, 0, 540, 270), (1080, 0, corner, 270)]
    out = record(0x00, 0x02, struct.pack(">h", 600))
    out += record(0x01, 0x02, dates) + record(0x02, 0x06, text("case"))
    out += record(0x03, 0x05, real8(0.001) + real8(1e-9))
    out += record(0x05, 0x02, dates) + record(0x06, 0x06, text("fte_shard"))
    for left, bottom, right, top in rectangles:
        points = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
        out += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 20)) + record(0x0E, 0x02, struct.pack(">h", 0))
        out += record(0x10, 0x03, b"".join(struct.pack(">ii", x, y) for x, y in points)) + record(0x11, 0x00)
    out += record(0x07, 0x00) + record(0x04, 0x00)
    return out


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# the netlists and DEF are equal, and the GDS differ in the dates and in one
# corner of one rectangle, which the comparison must report
builds = {"reference": ((2026, 12, 22, 9, 0, 0), 1620), "build": ((2026, 12, 23, 17, 30, 0), 1622)}
for name, (date, corner) in builds.items():
    folder = os.path.join(args.output, name, "fte_shard")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "6_final.gds"), "wb") as channel:
        channel.write(library(date, corner))
    for file in ("1_synth.v", "6_final.v"):
        with open(os.path.join(folder, file), "w") as channel:
            channel.write("module fte_shard ();\nendmodule\n")
    with open(os.path.join(folder, "6_final.def"), "w") as channel:
        channel.write("VERSION 5.8 ;\nDESIGN fte_shard ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
print(f"release_gds: reference and build written to {args.output}")
