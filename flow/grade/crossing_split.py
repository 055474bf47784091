#!/usr/bin/env python3
import argparse
import sys

DIRECTIONS = ("input", "output")
QUANTITY = {"input": "input arrival", "output": "output required"}


def read(path):
    header = {}
    shards = []
    rows = []
    columns = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# period"):
                words = line[2:].split()
                header = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
            elif line.startswith("# shard u_"):
                words = line[2:].split()
                shards.append(dict(zip(words[0::2], words[1::2])))
            elif line.startswith("#") or not line:
                continue
            elif columns is None:
                columns = line.split("\t")
            else:
                row = dict(zip(columns, line.split("\t")))
                for key in ("slack", "spine", "shard", "wire", "max_spine", "max_shard", "launch_latency",
                            "capture_latency", "offset"):
                    row[key] = float(row[key])
                rows.append(row)
    if not header or not rows:
        sys.exit(f"crossing_split: FAIL {path} holds no crossings")
    return header, shards, rows


def split(rows, crossing):
    """{direction: (spine, spine group, shard, shard group, remaining, value)}"""
    # the shard's SDC sets one value a direction, so each part is its largest
    # over the direction's groups. The remaining slack is halved because halves,
    # unlike a split in proportion to the parts, do not move with the frame.
    result = {}
    for direction in DIRECTIONS:
        group_rows = [row for row in rows if row["direction"] == direction]
        spine_row = max(group_rows, key=lambda row: row["max_spine"])
        shard_row = max(group_rows, key=lambda row: row["max_shard"])
        spine = spine_row["max_spine"]
        shard = shard_row["max_shard"]
        remaining = crossing - spine - shard
        result[direction] = (spine, spine_row["group"], shard, shard_row["group"], remaining, spine + remaining / 2)
    return result


def table(rows, crossing_grade):
    lines = ["  group        dir     paths  slack   spine   shard  | max spine  max shard  remaining at {:.0f}".format(
        crossing_grade)]
    for row in rows:
        remaining = crossing_grade - row["max_spine"] - row["max_shard"]
        lines.append("  {:<12} {:<6} {:>6} {:>6.1f} {:>7.1f} {:>7.1f}  | {:>9.1f} {:>10.1f} {:>12.1f}".format(
            row["group"], row["direction"][:3], row["paths"], row["slack"], row["spine"], row["shard"],
            row["max_spine"], row["max_shard"], remaining))
    return lines


def arithmetic(result, crossing_grade):
    lines = []
    for direction in DIRECTIONS:
        spine, spine_group, shard, shard_group, remaining, value = result[direction]
        line = ("  {}s: {:.0f} - spine {:.1f} ({}) - shard {:.1f} ({}) = {:.1f} remaining; "
                "{} = {:.1f} + {:.1f} / 2 = {:.1f}, shard keeps {:.1f}").format(
            direction, crossing_grade, spine, spine_group, shard, shard_group, remaining,
            QUANTITY[direction], spine, remaining, value, crossing_grade - value)
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--edge", required=True, help="crossings.edge.tsv")
    parser.add_argument("--mean", required=True, help="crossings.mean.tsv")
    parser.add_argument("--period", type=float, default=833.0, help="the grade's core_clk period, ps")
    parser.add_argument("--run", required=True, help="what was measured: build, tag, commit")
    parser.add_argument("--placeholders", default="376,417",
                        help="input arrival and output required in the grade's SDC now, ps")
    parser.add_argument("--note", action="append", default=[], help="a line for the report's notes")
    parser.add_argument("--output", help="report to write; printed when absent")
    args = parser.parse_args()

    edge_header, _, edge_rows = read(args.edge)
    mean_header, shards, mean_rows = read(args.mean)
    if edge_header != mean_header or [row["endpoint"] for row in edge_rows] != [row["endpoint"] for row in mean_rows]:
        sys.exit(f"crossing_split: FAIL {args.edge} and {args.mean} are not of one build")
    uncertainty = mean_header["uncertainty"]
    crossing_now = mean_header["crossing"]
    crossing_grade = args.period - uncertainty
    placeholders = dict(zip(DIRECTIONS, (float(value) for value in args.placeholders.split(","))))
    edge_result = split(edge_rows, crossing_grade)
    mean_result = split(mean_rows, crossing_grade)

    lines = [
        "Spine crossings for the 1.2 GHz grade",
        "",
        f"Run: {args.run}.",
        "Flat session of the top with its four shard instances, sign-off netlists and SS extractions of both",
        "levels, mode func, the top's func constraints, propagated clocks (flow/grade/crossings.tcl, one session",
        "a frame; split by flow/grade/crossing_split.py).",
        f"Crossing now {mean_header['period']:.0f} - {uncertainty:.0f} = {crossing_now:.0f} ps; at the grade "
        f"{args.period:.0f} - {uncertainty:.0f} = {crossing_grade:.0f} ps. Parts in ps, spine + shard + slack = "
        f"{crossing_now:.0f}.",
        "The boundary net's whole wire (the top's and the shard's stub to its pin-edge cell) counts as spine.",
        "Worst path of each group: slack, spine, shard. Max: the group's largest part over the worst path to",
        "each endpoint. Remaining: the grade's crossing less both maxima.",
        "",
        "Frame of the shard's mean clock arrival (the frame of the shard's SDC):",
    ]
    lines += ["  " + "mean clock arrival of {}'s registers {} ps, of which {} ps inside the shard".format(
        shard["shard"], shard["mean"], shard["inside"]) for shard in shards]
    lines += table(mean_rows, crossing_grade)
    lines += ["", f"Split at {crossing_grade:.0f} ps, remaining slack in equal halves (values for the shard's SDC):"]
    lines += arithmetic(mean_result, crossing_grade)
    lines += ["  release 1.0: input arrival 410, output required 455; the grade's SDC now: input arrival "
              f"{placeholders['input']:.0f}, output required {placeholders['output']:.0f}"]
    lines += ["", "Frame of the ideal clock edge (the same paths; the shard's parts carry its clock latency):"]
    lines += table(edge_rows, crossing_grade)
    lines += ["", f"Split at {crossing_grade:.0f} ps in this frame (from the ideal edge; not values for the shard's SDC):"]
    lines += arithmetic(edge_result, crossing_grade)
    if args.note:
        lines += ["", "Notes:"] + [f"- {note}" for note in args.note]
    lines += [""]
    lines += ["crossing_split: input arrival {:.0f} ps, output required {:.0f} ps at {:.0f} ps (mean frame)".format(
        mean_result["input"][5], mean_result["output"][5], args.period)]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
