#!/usr/bin/env python3
# Shift-mode cut watchers from a netlist

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected '{match.group()}'")
        # An escaped name keeps its backslash and needs a space after it
        value = match.group() + " " if kind == "escaped" else match.group()
        result.append(value)
    return result


def read_netlist(path):
    """The module's name and its instances as (cell, name, {pin: connection text})."""
    items = tokens(path)
    at = 0
    module = None
    instances = []

    def take():
        nonlocal at
        if at >= len(items):
            raise NetlistError(f"{path}: the netlist ends early")
        at += 1
        return items[at - 1]

    def skip_past(value):
        while take() != value:
            pass

    while at < len(items):
        word = take()
        if word == "endmodule":
            continue
        if word == "module":
            module = take().strip()
            skip_past(";")
            continue
        if word in DECLARATIONS:
            skip_past(";")
            continue
        cell = word.strip()
        if items[at] == "#":
            take()
            take()
            depth = 1
            while depth:
                token = take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = take()
        if take() != "(":
            raise NetlistError(f"{path}: instance {name} of {cell} has no connection list")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{path}: instance {name} connects by order, which is not read")
            pin = take()
            take()
            depth = 1
            text = []
            while True:
                token = take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
                text.append(token)
            pins[pin] = "".join(text)
        if take() != ";":
            raise NetlistError(f"{path}: ';' missing after instance {name}")
        instances.append((cell, name, pins))
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module, instances


def reference(scope, text, cell, name, pin):
    if not text:
        raise NetlistError(f"{cell} {name.strip()} has nothing on {pin}")
    if text[0].isdigit():
        return text
    if not (text[0].isalpha() or text[0] in "\\_"):
        raise NetlistError(f"{cell} {name.strip()} has {text} on {pin}, which is not read")
    return f"{scope}.{text}"


def watchers(scope, instances, counts, level):
    """Watcher lines for the scan flops, one for each clock net, and for each clock gate."""
    lines = []
    groups = {}
    flops = 0
    gates = 0
    for cell, name, pins in instances:
        def ref(pin):
            return reference(scope, pins.get(pin, ""), cell, name, pin)

        # Name the cell in messages without the escapes of its path
        shown = f"{scope}.{name}".replace("\\", "").replace(" ", "").replace('"', "'")
        if SCAN_FLOP.match(cell):
            groups.setdefault(ref("CLK"), []).append((shown, ref("D"), ref("SI"), ref("QN")))
            flops += 1
        elif OTHER_SCAN_FLOP.match(cell):
            raise NetlistError(f"{cell} {name.strip()} is a scan flop without a watcher")
        elif CLOCK_GATE.match(cell):
            lines.append(f'  scan_cut_gate #("{shown}") u_{counts["all"]} (.CLK({ref("CLK")}), '
                         f'.ENA({ref("ENA")}), .GCLK({ref("GCLK")}));')
            counts["all"] += 1
            gates += 1

    # Bit k of each vector is flop k, so the vectors list the flops from the last
    for clock, members in groups.items():
        cells = ", ".join(f'"{shown}"' for shown, _, _, _ in members)
        vectors = [", ".join(member[index] for member in reversed(members)) for index in (1, 2, 3)]
        lines.append(f"  scan_cut_flops #(.COUNT({len(members)}), .CELLS('{{{cells}}})) u_{counts['all']} (\n"
                     f"    .CLK({clock}),\n    .D({{{vectors[0]}}}),\n    .SI({{{vectors[1]}}}),\n"
                     f"    .QN({{{vectors[2]}}}));")
        counts["all"] += 1
    print(f"scan_cut_watch: {scope.strip()}, {level}: {flops} scan flops on {len(groups)} clock nets, "
          f"{gates} clock gates")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a watcher for every scan flop and clock gate of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of the hardened partition that the top instantiates")
    parser.add_argument("--scope", default="scan_shift_tb.u_dut", help="the design's instance in the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top, instances = read_netlist(args.netlist)
        counts = {"all": 0}
        lines = watchers(args.scope, instances, counts, top)
        if args.partition:
            block, block_instances = read_netlist(args.partition)
            copies = [name for cell, name, pins in instances if cell == block]
            if not copies:
                raise NetlistError(f"{args.netlist} has no instance of {block}")
            for copy in copies:
                lines += watchers(f"{args.scope}.{copy}", block_instances, counts, block)
    except NetlistError as error:
        print(f"scan_cut_watch: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("// Shift-mode cut watchers\n\nmodule scan_cut_watch;\n\n")
        out.write("\n".join(lines))
        out.write("\n\nendmodule\n")
    print(f"scan_cut_watch: {counts['all']} watchers in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
