#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The platform ships simulation models of its RVT cells only. An LVT or SLVT
# cell has the same function and pins, so each one used is written as a shell
# around its RVT twin.
SUFFIXES = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    headers = {}
    for path in arguments.models:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            headers[name] = [(port.strip(), directions.get(port.strip())) for port in ports.split(",")]

    used = {suffix: set() for suffix in SUFFIXES}
    for path in arguments.netlist:
        for name, suffix in re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", Path(path).read_text(), re.M):
            used[suffix].add(name)

    lines = []
    missing = []
    for suffix in SUFFIXES:
        for name in sorted(used[suffix]):
            if name not in headers or any(kind is None for _, kind in headers[name]):
                missing.append(f"{name}_ASAP7_75t_{suffix}")
                continue
            ports = headers[name]
            lines.append(f"module {name}_ASAP7_75t_{suffix} ({', '.join(port for port, _ in ports)});")
            for port, kind in ports:
                lines.append(f"  {kind} {port};")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {name}_ASAP7_75t_R twin ({connections});")
            lines.append("endmodule")
    if missing:
        print(f"lvt_models: FAIL no RVT model for {', '.join(missing)}")
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("`timescale 1ns/10ps\n" + "\n".join(lines) + "\n")
    counts = f"{len(used['L'])} LVT"
    if used["SL"]:
        counts += f" and {len(used['SL'])} SLVT"
    print(f"lvt_models: {counts} cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
