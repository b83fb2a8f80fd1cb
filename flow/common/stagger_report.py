#!/usr/bin/env python3
# Shift stagger report of the routed top

import argparse
import re
import sys

HEADING = re.compile(r"^slots at tap (\d+)(?: \(coarse \d+, fine \d+\))?, (.+):$")
COLUMNS = ("slot", "group", "edge", "target", "error", "high")


def fail(text):
    print(f"stagger_report: {text}")
    sys.exit(2)


def read_log(path, corner):
    """Slot tables, taps and misses of one corner's stagger log, the tables by their label."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    result = {"misses": [], "tables": {}}
    label = None
    columns = None
    for line in lines:
        heading = HEADING.match(line)
        if heading:
            label = heading.group(2)
            result["tables"][label] = {"tap": int(heading.group(1)), "rows": []}
            columns = None
            continue
        if label and columns is None:
            columns = line.split()
            if any(name not in columns for name in COLUMNS):
                fail(f"the table '{label}' of {path} lacks one of the columns {', '.join(COLUMNS)}")
            continue
        if label and re.match(r"^\s+\d\s", line):
            values = dict(zip(columns, line.split()))
            try:
                result["tables"][label]["rows"].append(
                    (int(values["slot"]), values["group"], float(values["edge"]), float(values["target"]),
                     float(values["error"]), float(values["high"].rstrip("%"))))
            except (KeyError, ValueError):
                fail(f"unparsed line of {path}: {line}")
            continue
        label = None
        if line.startswith("  miss  "):
            result["misses"].append(line.strip()[6:])
        elif re.match(rf"^stagger\.tcl: corner {corner}, period", line):
            result["heading"] = line.split(", ", 1)[1]
        elif re.match(rf"^stagger\.tcl: {corner} (met|missed) ", line):
            result["verdict"] = line.split(": ", 1)[1]
    if "verdict" not in result or "heading" not in result:
        fail(f"{path} did not run to its end at the {corner} corner")
    if not result["tables"]:
        fail(f"{path} holds no table of slots")
    for label, table in result["tables"].items():
        if len(table["rows"]) != 6:
            fail(f"the table '{label}' of {path} has {len(table['rows'])} groups, not six")
    return result


def main():
    parser = argparse.ArgumentParser(description="Report each shift group's slot and high time at SS and FF.")
    parser.add_argument("--source", required=True, help="the stagger script's note of the layout it read")
    parser.add_argument("--netlist", required=True, help="the routed top's netlist that the report must rest on")
    parser.add_argument("--slow", required=True, help="stagger log at the slow corner")
    parser.add_argument("--fast", required=True, help="stagger log at the fast corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Refuse a layout that is not the routed top
    try:
        with open(args.source) as handle:
            source = handle.read().strip()
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")
    if not source.startswith(f"final: {args.netlist},"):
        fail(f"the stagger was measured on {source}, not on the routed top {args.netlist}")

    slow = read_log(args.slow, "slow")
    fast = read_log(args.fast, "fast")
    lines = ["columbine_hb shift stagger", ""]
    lines.append(f"Measured on the routed top ({source.split(':', 1)[1].strip()}).")
    lines.append(slow["heading"].capitalize() + ".")
    lines.append("Edges count from u_part0's edge, and the high time is taken at each group's root.")
    lines.append("")
    labels = list(slow["tables"]) + [label for label in fast["tables"] if label not in slow["tables"]]
    for label in labels:
        tables = [result["tables"].get(label) for result in (slow, fast)]
        taps = ", ".join(f"{corner} tap {table['tap']}" for corner, table in zip(("SS", "FF"), tables) if table)
        lines.append(f"Slots {label} ({taps})")
        lines.append("")
        lines.append(f"{'slot':<5}{'group':<7}{'target ps':>10}{'SS edge':>10}{'SS error':>10}{'SS high':>9}"
                     f"{'FF edge':>10}{'FF error':>10}{'FF high':>9}")
        reference = next(table for table in tables if table)["rows"]
        for index, row in enumerate(reference):
            text = f"{row[0]:<5}{row[1]:<7}{row[3]:>10.1f}"
            for table in tables:
                if table is None:
                    text += f"{'not measured':>29}"
                    continue
                slot, group, edge, target, error, high = table["rows"][index]
                if (slot, group) != row[:2]:
                    fail("the two corners list the groups in another order")
                text += f"{edge:>10.1f}{error:>+10.1f}{high:>8.2f}%"
            lines.append(text)
        lines.append("")
    lines.append("Verdict of the stagger script:")
    lines.append("")
    for corner, result in (("SS", slow), ("FF", fast)):
        lines.append(f"  {corner}: {result['verdict']}")
        lines.extend(f"    {miss}" for miss in result["misses"])
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"stagger_report: written to {args.output}")


if __name__ == "__main__":
    main()
