#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    names = []
    for vt in ("LVT", "RVT"):
        names += [
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    names += ["fakeram_256x128.lib", "fakeram7_256x32.lib"]
    return [os.path.join(folder, name) for name in names]


def drop_ports(text, top, ports):
    """Turns the named output ports of the top module into plain wires."""
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"equiv: module {top} not found in the netlist")
    header_end = text.index(");", start.end())
    header = text[start.start():header_end]
    for port in ports:
        header, count = re.subn(r"(\(|,)\s*\\?" + re.escape(port) + r"\s*(?=,|$)", r"\1", header)
        if not count:
            sys.exit(f"equiv: port {port} not in the header of {top}")
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*$", "", header)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"equiv: no output declaration of {port}")
    return text[:start.start()] + header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    root = os.getcwd()
    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    libraries = liberty_files(os.environ["PLATFORM_DIR"])
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings, "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.join(root, source) for source in args.sources]
    result = subprocess.run(command, cwd=work)
    if result.returncode:
        sys.exit(f"equiv: the reference failed ({result.returncode})")

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_ports(netlist, args.top, args.remove_port))

    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {" + constants + "}",
        "reset: {" + resets + "}",
        f"reset_cycles: {args.reset_cycles}",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equiv: {args.top} {verdict} (eqcheck exit {result.returncode}); open values in the reference: {sorted(open_values) or 'none'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
