#!/usr/bin/env python3
# Static IR drop report of one level

import argparse
import csv
import filecmp
import os
import re
import sys


def fail(text):
    print(f"ir_report: {text}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def def_header(path):
    """Die area and the counts of components and nets of a DEF."""
    header = {}
    try:
        with open(path) as handle:
            for line in handle:
                for key in ("DIEAREA", "COMPONENTS", "NETS"):
                    if line.startswith(key + " "):
                        header[key] = line.strip()
                if len(header) == 3:
                    return header
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path} gives no die area, components and nets")


def grid_figure(text, label, path):
    """A figure of the grid analysis log, such as 'Total power'."""
    match = re.search(rf"^{label}\s*:\s*([-0-9.eE+]+)", text, re.M)
    if not match:
        fail(f"{path} gives no '{label}'")
    return float(match.group(1))


def worst_points(path, net, supply, count):
    """Drop in volts at every instance pin of a voltage file, worst first."""
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} does not start with the voltage file's header")
            for row in rows:
                if len(row) != 6:
                    fail(f"unparsed line of {path}: {','.join(row)}")
                instance, terminal, layer, x, y, volts = row
                try:
                    drop = supply - float(volts) if net == "VDD" else float(volts)
                    points.append((drop, instance, terminal, layer, float(x), float(y)))
                except ValueError:
                    fail(f"unparsed line of {path}: {','.join(row)}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not points:
        fail(f"{path} holds no point")
    points.sort(key=lambda point: -point[0])
    return points[:count]


def rail_table(lines, title, rails, supply, scale):
    lines.append(title)
    lines.append("")
    lines.append(f"{'rail':<6}{'worst mV':>10}{'% of supply':>13}{f'% at {scale} x':>13}")
    for net, points in rails:
        drop = points[0][0]
        lines.append(f"{net:<6}{drop * 1e3:>10.2f}{100 * drop / supply:>13.2f}{100 * scale * drop / supply:>13.2f}")
    lines.append("")
    for net, points in rails:
        lines.append(f"Worst points of {net}")
        lines.append("")
        lines.append(f"{'drop mV':>8}  {'x um':>9}  {'y um':>9}  {'layer':<5}  pin")
        for drop, instance, terminal, layer, x, y in points:
            lines.append(f"{drop * 1e3:>8.2f}  {x:>9.3f}  {y:>9.3f}  {layer:<5}  {instance}/{terminal}")
        lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Report the static IR drop of both workloads at one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="power margin that the limit applies at")
    parser.add_argument("--signoff", required=True, help="sign-off's ir folder of the level")
    parser.add_argument("--shift", required=True, help="the shift IR script's output folder of the level")
    parser.add_argument("--shift-log", required=True, help="the shift IR script's log of the level")
    parser.add_argument("--layout", required=True, help="the level's final DEF, which sign-off must have read")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--shift-netlist", required=True, help="the shift IR script's copy of the netlist")
    parser.add_argument("--points", type=int, default=10)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Refuse results of another layout than the one handed off
    exported = os.path.join(os.path.dirname(os.path.normpath(args.signoff)), "layout", "final.def")
    if def_header(exported) != def_header(args.layout):
        fail(f"sign-off's IR rests on {exported}, which differs from {args.layout}")
    if not os.path.exists(args.shift_netlist) or not filecmp.cmp(args.shift_netlist, args.netlist, shallow=False):
        fail(f"the shift IR script read {args.shift_netlist}, which differs from {args.netlist} or is missing")

    lines = [f"{args.level} static IR drop", ""]
    lines.append(f"Drop is taken from the {args.supply} V supply at each cell's supply pin, and the last")
    lines.append(f"column scales it to {args.scale} times the workload's power, where the limit applies.")
    lines.append("")

    # Integrate workload, from sign-off's own grid analysis
    rails = []
    power = None
    for net in ("VDD", "VSS"):
        log = f"{args.signoff}/{net}.log"
        text = read_text(log)
        power = grid_figure(text, "Total power", log)
        if net == "VDD" and abs(grid_figure(text, "Supply voltage", log) - args.supply) > 1e-6:
            fail(f"{log} was solved at another supply than {args.supply} V")
        rails.append((net, worst_points(f"{args.signoff}/{net}.voltage.csv", net, args.supply, args.points)))
    rail_table(lines, f"Integrate workload, {power * 1e3:.1f} mW, from sign-off's ir folder {args.signoff}",
               rails, args.supply, args.scale)

    # Shift workload, from the project's shift IR script
    summary = []
    for line in read_text(args.shift_log).splitlines():
        if re.match(r"^(shift_ir\.tcl: (partition|top) |level |partition |top |top's |VDD: |VSS: |  miss )", line):
            summary.append(line)
    if not summary:
        fail(f"{args.shift_log} holds no result of the shift IR script")
    rails = [(net, worst_points(f"{args.shift}/{net}_voltage.csv", net, args.supply, args.points))
             for net in ("VDD", "VSS")]
    rail_table(lines, f"Shift workload, from the shift IR script's folder {args.shift}", rails, args.supply, args.scale)
    lines.append("The script's own summary:")
    lines.append("")
    lines.extend(f"  {line}" for line in summary)
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"ir_report: {args.level} written to {args.output}")


if __name__ == "__main__":
    main()
