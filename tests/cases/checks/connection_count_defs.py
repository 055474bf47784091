"""Writes the inputs of the metal-only change's own count (eco/connection_count.py):
a routed spare-cell base of 80 instances, taps and fill aside (bound 3% = 2),
and three changes of it.

  good.def   spare_0 wired in with one load moved to it: 2 instances changed, PASS
  bad.def    spare_0, spare_1 and spare_2 wired in likewise: 6 changed (7.50%), FAIL
  added.def  good.def with a cell added, eco_cell_0: FAIL, a metal-only change adds none

The DEFs are written as OpenROAD writes DEF 5.8: escaped names, connections
over several lines, ROUTED wiring after them, ports as ( PIN name ), and power
in SPECIALNETS, which differs between the base and the changes and must not
be read.
"""
import argparse
import os

SCRIPT = "tests/cases/checks/connection_count_defs.py"
REGISTERS = 12
GATES = 61
SPARES = 5


def base_cells():
    """{instance: [master, {pin: net}]}, taps and fill included"""
    cells = {}
    for index in range(3):
        cells[f"TAP_TAPCELL_ROW_{index}_0"] = ["TAPCELL_ASAP7_75t_R", {}]
    for index in range(4):
        cells[f"FILLER_0_{index}"] = ["FILLER_ASAP7_75t_R", {}]
    cells["FILLER_1_0"] = ["FILLERxp5_ASAP7_75t_R", {}]
    cells["DECAP_2_0"] = ["DECAPx2_ASAP7_75t_R", {}]
    for index in range(GATES):
        source = "in_a" if index == 0 else f"_n{index - 1:02d}_"
        if index % 3:
            cells[f"_g{index:02d}_"] = ["INVx1_ASAP7_75t_R", {"A": source, "Y": f"_n{index:02d}_"}]
        else:
            cells[f"_g{index:02d}_"] = ["NAND2xp33_ASAP7_75t_R",
                                       {"A": source, "B": f"u_r.q\\[{index % REGISTERS}\\]", "Y": f"_n{index:02d}_"}]
    for index in range(REGISTERS):
        cells[f"u_r.q\\[{index}\\]$_DFF_P_"] = ["DFFHQNx1_ASAP7_75t_R",
                                               {"CLK": "clk", "D": f"_n{5 * index + 4:02d}_", "QN": f"u_r.q\\[{index}\\]"}]
    cells["u_ram"] = ["fakeram7_256x32", {"ce_in": f"_n{GATES - 1:02d}_", "wd_in\\[0\\]": "u_r.q\\[0\\]",
                                          "rd_out\\[0\\]": "out_y", "clk": "clk"}]
    cells["u_tie"] = ["TIELOx1_ASAP7_75t_R", {"L": "tie_lo"}]
    for index in range(SPARES):
        cells[f"spare_{index}"] = ["NAND2xp33_ASAP7_75t_R", {"A": "tie_lo", "B": "tie_lo"}]
    return cells


def wire_spare(cells, index, load):
    """spare_INDEX takes two nets of the chain and drives LOAD's A on a new net"""
    net = f"eco_net_{index}"
    cells[f"spare_{index}"][1].update({"A": f"_n{10 + index:02d}_", "B": f"_n{20 + index:02d}_", "Y": net})
    cells[load][1]["A"] = net


def write_def(path, cells, kind, power_stripes):
    # port: direction, net
    ports = {"in_a": ("INPUT", "in_a"), "clk": ("INPUT", "clk"), "out_y": ("OUTPUT", "out_y"),
             "out_z": ("OUTPUT", f"_n{GATES - 2:02d}_")}
    nets = {}
    for port, (_, net) in ports.items():
        nets.setdefault(net, []).append(f"( PIN {port} )")
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {instance} {pin} )")
    lines = [f"# written by {SCRIPT}: {kind}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN connection_count_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for number, (instance, (master, _)) in enumerate(cells.items()):
        source = " + SOURCE DIST" if master.startswith(("TAPCELL", "FILLER", "DECAP")) else ""
        lines.append(f"    - {instance} {master}{source} + PLACED ( {216 * (number % 40)} {270 * (number // 40)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for number, (port, (direction, net)) in enumerate(ports.items()):
        lines += [f"    - {port} + NET {net} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( {1000 * number} 0 ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;"]
    for net in ("VDD", "VSS"):
        lines.append(f"    - {net} ( * {net} ) + USE POWER")
        for stripe in range(power_stripes):
            lines.append(f"      {'+ ROUTED' if stripe == 0 else 'NEW'} M1 18 + SHAPE FOLLOWPIN ( 0 {540 * stripe} ) ( 20000 * )")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    for number, (net, pins) in enumerate(nets.items()):
        # four connections a line, as long nets are written
        lines.append(f"    - {net} " + " ".join(pins[:4]))
        for start in range(4, len(pins), 4):
            lines.append("      " + " ".join(pins[start:start + 4]))
        if net == "tie_lo":
            lines[-1] += " + USE TIE ;"
            continue
        lines[-1] += f" + USE {'CLOCK' if net == 'clk' else 'SIGNAL'}"
        y = 135 + 270 * (number % 70)
        lines += [f"      + ROUTED M2 ( 100 {y} ) ( 900 * )", f"      NEW M3 ( 900 {y} ) ( * {y + 540} )",
                  f"      NEW M2 ( 900 {y} ) VIA23", f"      NEW M1 ( 100 {y} ) VIA12 ;"]
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    write_def(os.path.join(args.output, "base.def"), base_cells(), "the spare-cell base", 4)
    good = base_cells()
    wire_spare(good, 0, "_g30_")
    write_def(os.path.join(args.output, "good.def"), good, "spare_0 wired in, 2 instances changed", 5)
    bad = base_cells()
    for index, load in enumerate(("_g30_", "_g40_", "_g50_")):
        wire_spare(bad, index, load)
    write_def(os.path.join(args.output, "bad.def"), bad, "three spares wired in, 6 instances changed", 5)
    good["eco_cell_0"] = ["BUFx2_ASAP7_75t_R", {"A": "_n41_", "Y": "eco_net_added"}]
    write_def(os.path.join(args.output, "added.def"), good, "good.def with a cell added", 5)
    print(f"{SCRIPT}: base.def, good.def, bad.def and added.def in {args.output}")


if __name__ == "__main__":
    main()
