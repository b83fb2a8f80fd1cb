#!/usr/bin/env python3
"""Netlist copy with one gate of another function"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--from", dest="old", required=True, help="cell name prefix, such as XOR2")
    parser.add_argument("--to", dest="new", required=True, help="its replacement, such as XNOR2")
    parser.add_argument("--index", type=int, default=0, help="which of the matching gates, in file order")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(r"^(\s*)(%s)(\w*)(\s+)(\\\S+|\w+)(\s*\()" % re.escape(args.old), re.M)
    gates = list(pattern.finditer(text))
    if len(gates) <= args.index:
        sys.exit(f"swap_gate: {len(gates)} gates {args.old}* match, so there is no number {args.index}")

    gate = gates[args.index]
    old_cell = gate.group(2) + gate.group(3)
    new_cell = args.new + gate.group(3)
    with open(args.output, "w") as target:
        target.write(text[:gate.start(2)] + new_cell + text[gate.end(3):])
    print(f"swap_gate: {gate.group(5)} is now {new_cell}, was {old_cell}")


if __name__ == "__main__":
    main()
