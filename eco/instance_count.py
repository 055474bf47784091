#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--percent", type=float, default=3.0)
    parser.add_argument("--goal", help="sign-off configuration whose cells_changed goal must match")
    args = parser.parse_args()

    header = None
    kinds = {"tap": 0, "fill": 0, "macro": 0, "cell": 0}
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    header = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            if master.startswith("TAPCELL"):
                kinds["tap"] += 1
            elif master.startswith(("FILLER", "DECAP")):
                kinds["fill"] += 1
            elif master.startswith("fakeram"):
                kinds["macro"] += 1
            else:
                kinds["cell"] += 1
        else:
            if inside:
                sys.exit(f"instance_count: {args.def_file} has no END COMPONENTS")
    if header is None:
        sys.exit(f"instance_count: {args.def_file} has no COMPONENTS section")
    total = sum(kinds.values())
    if total != header:
        sys.exit(f"instance_count: {total} components read, the header says {header}")
    counted = kinds["cell"] + kinds["macro"]
    bound = math.floor(counted * args.percent / 100.0)
    print(f"components {total}: taps {kinds['tap']}, fill {kinds['fill']}, "
          f"macros {kinds['macro']}, standard cells {kinds['cell']}")
    print(f"instances, taps and fill aside: {counted}")
    print(f"{args.percent:g}% of them, rounded down: {bound}")
    if args.goal:
        with open(args.goal, "rb") as handle:
            config = tomllib.load(handle)
        goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "cells_changed"]
        if len(goals) != 1:
            sys.exit(f"instance_count: {args.goal} has {len(goals)} goals on cells_changed, not one")
        if goals[0].get("max") != bound:
            sys.exit(f"instance_count: {args.goal} bounds cells_changed at {goals[0].get('max')}, not {bound}")
        print(f"{args.goal}: cells_changed at most {bound}, as derived")


if __name__ == "__main__":
    main()
