#!/usr/bin/env python3
import argparse
import math
import re
import sys

PREFIX = "connection_count:"
LISTED = 50
ASIDE = ("TAPCELL", "FILLER", "DECAP")

# a DEF name: any run of characters but white space, a backslash escaping the next one
NAME = r"(?:\\.?|[^\s\\])+"
TOKEN = re.compile(NAME, re.S)
COMPONENT = re.compile(rf"\s*-\s+({NAME})\s+({NAME})(?:\s+(\+.*))?\s*$", re.S)
NET_START = re.compile(rf"\s*-\s+({NAME})", re.S)
COMMENT = re.compile(r"^[ \t]*#.*$", re.M)


class DefError(Exception):
    pass


def fail(message):
    print(f"{PREFIX} FAIL {message}")
    sys.exit(1)


def at_line_start(text, position):
    """only blanks between the line's start and position"""
    return not text[text.rfind("\n", 0, position) + 1:position].strip()


def section(text, name, path):
    """the header count, the body and the body's offset of one section"""
    # a literal first word keeps the search fast; SPECIALNETS is not NETS
    starts = [match for match in re.finditer(rf"{name}[ \t]+(\d+)[ \t]*;", text)
              if at_line_start(text, match.start())]
    if not starts:
        raise DefError(f"{path} has no {name} section")
    if len(starts) > 1:
        raise DefError(f"{path} has {len(starts)} {name} sections")
    start = starts[0].end()
    end = next((match.start() for match in re.compile(rf"END[ \t]+{name}(?=\s|$)").finditer(text, start)
                if at_line_start(text, match.start())), None)
    if end is None:
        raise DefError(f"{path} has no END {name}")
    return int(starts[0].group(1)), text[start:end], start


def statements(text, body, offset, name, path):
    """each entry of a section with its offset in the file"""
    if "#" in body:
        body = COMMENT.sub(lambda match: " " * len(match.group(0)), body)
    entries = []
    pieces = body.split(";")
    entry = []
    position = 0
    start = 0
    for index, piece in enumerate(pieces[:-1]):
        entry.append(piece)
        position += len(piece) + 1
        following = pieces[index + 1]
        # a ';' ends an entry where it stands as a token of its own
        if piece[-1:].isspace() and (not following or following[0].isspace()):
            entries.append(("".join(entry), offset + start))
            entry = []
            start = position
        else:
            entry.append(";")
    entry.append(pieces[-1])
    rest = "".join(entry)
    if rest.strip():
        line = text.count("\n", 0, offset + start) + 1
        raise DefError(f"{path} line {line}: {name} entry without its closing ';': {shorten(rest)}")
    return entries


def shorten(entry):
    entry = " ".join(entry.split())
    return entry if len(entry) <= 120 else entry[:117] + "..."


def line_of(text, offset, entry):
    skipped = len(entry) - len(entry.lstrip())
    return text.count("\n", 0, offset + skipped) + 1


def read_def(path):
    """masters by instance, {pin: net} by instance, and the net names"""
    try:
        with open(path, encoding="utf-8", errors="surrogateescape") as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None

    header, body, offset = section(text, "COMPONENTS", path)
    masters = {}
    for entry, at in statements(text, body, offset, "COMPONENTS", path):
        words = entry.split(None, 3)
        if "\\" in entry:  # an escaped blank may stand in a name
            match = COMPONENT.match(entry)
            words = ["-", match.group(1), match.group(2)] if match else []
        if (len(words) < 3 or words[0] != "-" or words[1] == "-"
                or (len(words) == 4 and not words[3].startswith("+"))):
            raise DefError(f"{path} line {line_of(text, at, entry)}: component entry not read: {shorten(entry)}")
        if words[1] in masters:
            raise DefError(f"{path} line {line_of(text, at, entry)}: component {words[1]} listed twice")
        masters[words[1]] = words[2]
    if len(masters) != header:
        raise DefError(f"{path}: {len(masters)} components read, the COMPONENTS header says {header}")

    header, body, offset = section(text, "NETS", path)
    connections = {}
    nets = {}
    for entry, at in statements(text, body, offset, "NETS", path):
        start = NET_START.match(entry)
        if not start:
            raise DefError(f"{path} line {line_of(text, at, entry)}: net entry not read: {shorten(entry)}")
        net = start.group(1)
        if net in nets:
            raise DefError(f"{path} line {line_of(text, at, entry)}: net {net} listed twice")
        pins = []
        group = None
        for token in TOKEN.finditer(entry, start.end()):
            word = token.group(0)
            if group is None:
                if word == "(":
                    group = []
                elif word == "+":
                    break  # USE, ROUTED wiring and the rest: not connections
                else:
                    raise DefError(f"{path} line {line_of(text, at, entry)}: net {net}: "
                                   f"'{word}' where a connection or '+' was expected")
            elif word == ")":
                if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                    group = group[:2]
                if len(group) != 2 or group[0] in ("*", "MUSTJOIN") or "(" in group:
                    raise DefError(f"{path} line {line_of(text, at, entry)}: net {net}: "
                                   f"connection ( {' '.join(group)} ) not read")
                pins.append(tuple(group))
                group = None
            else:
                group.append(word)
        else:
            if group is not None:
                raise DefError(f"{path} line {line_of(text, at, entry)}: net {net}: connection without ')'")
        nets[net] = frozenset(pins)
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in masters:
                raise DefError(f"{path}: net {net} connects {instance} {pin}, and COMPONENTS has no {instance}")
            pin_nets = connections.setdefault(instance, {})
            if pin_nets.get(pin, net) != net:
                raise DefError(f"{path}: pin {instance} {pin} is on nets {pin_nets[pin]} and {net}")
            pin_nets[pin] = net
    if len(nets) != header:
        raise DefError(f"{path}: {len(nets)} nets read, the NETS header says {header}")
    return masters, connections, nets


def aside(master):
    return master.startswith(ASIDE)


def listing(title, lines):
    if not lines:
        return
    print(f"{title}:")
    for line in lines[:LISTED]:
        print(f"  {line}")
    if len(lines) > LISTED:
        print(f"  ... and {len(lines) - LISTED} more")


def main():
    parser = argparse.ArgumentParser(description="instances whose pin connections differ between two routed DEFs")
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--limit-percent", type=float, default=3.0)
    args = parser.parse_args()
    if not 0 <= args.limit_percent <= 100:
        fail(f"--limit-percent {args.limit_percent:g} is not a share of the instances")
    try:
        base_masters, base_pins, base_nets = read_def(args.base_def)
        change_masters, change_pins, change_nets = read_def(args.changed_def)
    except DefError as error:
        fail(str(error))

    base = {name for name, master in base_masters.items() if not aside(master)}
    change = {name for name, master in change_masters.items() if not aside(master)}
    if not base:
        fail(f"{args.base_def} has no instance but taps and fill, nothing to count")
    base_only = sorted(base - change)
    change_only = sorted(change - base)
    both = base & change
    resized = sorted(name for name in both if base_masters[name] != change_masters[name])
    aside_base_only = sum(1 for name, master in base_masters.items() if aside(master) and name not in change_masters)
    aside_change_only = sum(1 for name, master in change_masters.items() if aside(master) and name not in base_masters)

    changed = []
    for name in sorted(both):
        before = base_pins.get(name, {})
        after = change_pins.get(name, {})
        if before == after:
            continue
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        changed.append(f"{name} {change_masters[name]}  " + "; ".join(
            f"{pin}: {before.get(pin, '(open)')} -> {after.get(pin, '(open)')}" for pin in pins))

    # A net is known by its name, so a renamed net's pins count as changed.
    nets_base_only = set(base_nets) - set(change_nets)
    nets_change_only = set(change_nets) - set(base_nets)
    moved_keys = {change_nets[net] for net in nets_change_only}
    renamed = sum(1 for net in nets_base_only if base_nets[net] in moved_keys)

    # the bound is rounded down, as eco/instance_count.py derives it
    total = len(base)
    count = len(changed)
    share = 100.0 * count / total
    bound = math.floor(total * args.limit_percent / 100.0)
    limit = f"{args.limit_percent:g}%"
    print(f"{PREFIX} base {args.base_def}, change {args.changed_def}")
    print(f"{PREFIX} base {total} instances (taps and fill aside), {count} with a changed pin connection "
          f"({share:.2f}%), bound {limit} = {bound}")
    print(f"{PREFIX} instances in one DEF only (taps and fill aside): {len(base_only)} in the base only, "
          f"{len(change_only)} in the change only; master changed: {len(resized)} "
          f"(a metal-only change has none of these)")
    print(f"{PREFIX} taps and fill in one DEF only: {aside_base_only} in the base only, "
          f"{aside_change_only} in the change only (reported, not judged)")
    print(f"{PREFIX} nets: {len(base_nets)} in the base, {len(change_nets)} in the change; renamed or new: "
          f"{len(nets_base_only)} in the base only, {len(nets_change_only)} in the change only")
    print(f"{PREFIX} nets in one DEF only with the same connections as a net of the other (renamed): {renamed}; "
          f"a net is known by its name, so a renamed net's pins count as changed")
    listing("changed instances (instance, master, pin: base net -> change net)", changed)
    listing("instances in the base only", [f"{name} {base_masters[name]}" for name in base_only])
    listing("instances in the change only", [f"{name} {change_masters[name]}" for name in change_only])
    listing("instances whose master changed",
            [f"{name} {base_masters[name]} -> {change_masters[name]}" for name in resized])

    verdict = f"{count} of {total} instances with a changed pin connection ({share:.2f}%)"
    faults = []
    if count > bound:
        faults.append(f"above {limit} = {bound}")
    if base_only or change_only:
        faults.append(f"{len(base_only)} instances in the base only and {len(change_only)} in the change only, "
                      f"where a metal-only change adds and removes none")
    if resized:
        faults.append(f"{len(resized)} instances with another master, where a metal-only change resizes none")
    if faults:
        print(f"{PREFIX} FAIL {verdict}, " + "; ".join(faults))
        sys.exit(1)
    print(f"{PREFIX} PASS {verdict}, at most {limit} = {bound}")


if __name__ == "__main__":
    main()
