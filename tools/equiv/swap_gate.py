#!/usr/bin/env python3
"""Netlist copy with one gate of another function"""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
LIBERTY_TOKEN = re.compile(r"\b(cell|pin|pg_pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")


def read_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            sys.exit(f"swap_gate: {error}")
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction = match.groups()
            if group == "cell":
                cell = name
                pin = None
                outputs.setdefault(cell, set())
            elif group:
                pin = name if group == "pin" else None
            elif cell and pin and direction == "output":
                outputs[cell].add(pin)
    return outputs


def find_driver(text, target, outputs):
    instances = [match for match in INSTANCE.finditer(text) if match.group(2) != "module"]

    # Take the net on a named pin, or the named net itself
    if "/" in target:
        name, pin = target.rsplit("/", 1)
        owners = [match for match in instances if match.group(4).lstrip("\\") == name]
        if len(owners) != 1:
            sys.exit(f"swap_gate: {len(owners)} instances are named {name}, not one")
        nets = [net.strip() for connected, net in CONNECTION.findall(owners[0].group(5)) if connected == pin]
        if len(nets) != 1 or not nets[0]:
            sys.exit(f"swap_gate: {name} has no net on pin {pin}")
        net = nets[0]
    else:
        net = target

    # Find the gates that drive it through an output pin
    drivers = []
    for match in instances:
        cell = match.group(2)
        for pin, connected in CONNECTION.findall(match.group(5)):
            if connected.strip() == net and pin in outputs.get(cell, ()):
                drivers.append(match)
    if len(drivers) != 1:
        names = ", ".join(match.group(4) for match in drivers) or "none"
        sys.exit(f"swap_gate: {len(drivers)} gates drive {net} ({names}), not one")
    return drivers[0], net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--from", dest="old", required=True, help="cell name prefix, such as XOR2")
    parser.add_argument("--to", dest="new", required=True, help="its replacement, such as XNOR2")
    parser.add_argument("--index", type=int, default=0, help="which of the matching gates, in file order")
    parser.add_argument("--driver-of", dest="target", help="net, or INSTANCE/PIN, whose driver is changed")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file that must define the new cell")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.target and not args.lib:
        parser.error("--driver-of needs the Liberty files (--lib)")

    with open(args.netlist) as source:
        text = source.read()
    outputs = read_outputs(args.lib)

    # Pick the gate by what it drives, or by its place in the file
    if args.target:
        gate, net = find_driver(text, args.target, outputs)
        if not gate.group(2).startswith(args.old):
            sys.exit(f"swap_gate: {net} is driven by {gate.group(4)} ({gate.group(2)}), not by a {args.old} gate")
        print(f"swap_gate: {args.target} is on net {net}, driven by {gate.group(4)}")
    else:
        pattern = re.compile(r"^(\s*)(%s\w*)(\s+)(\\\S+|\w+)(\s*\()" % re.escape(args.old), re.M)
        gates = list(pattern.finditer(text))
        if len(gates) <= args.index:
            sys.exit(f"swap_gate: {len(gates)} gates {args.old}* match, so there is no number {args.index}")
        gate = gates[args.index]

    # Change the cell, keeping its drive and flavour
    old_cell = gate.group(2)
    new_cell = args.new + old_cell[len(args.old):]
    if args.lib and new_cell not in outputs:
        sys.exit(f"swap_gate: no Liberty file defines {new_cell}")
    if args.lib and outputs[new_cell] != outputs.get(old_cell):
        sys.exit(f"swap_gate: {new_cell} and {old_cell} have different outputs")
    with open(args.output, "w") as target:
        target.write(text[:gate.start(2)] + new_cell + text[gate.end(2):])
    print(f"swap_gate: {gate.group(4)} is now {new_cell}, was {old_cell}")


if __name__ == "__main__":
    main()
