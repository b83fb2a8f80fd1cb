#!/usr/bin/env python3
"""Netlist copy with some input pins of a block tied low"""

import argparse
import re
import sys


def pin_width(boxes, cell, pin):
    module = re.search(r"module\s+%s\s*\(.*?endmodule" % re.escape(cell), boxes, re.S)
    if not module:
        sys.exit(f"tie_pins: the black boxes have no {cell}")
    declaration = re.search(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?%s\s*;" % re.escape(pin), module.group(0))
    if not declaration:
        sys.exit(f"tie_pins: {cell} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def closing_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.boxes) as source:
        boxes = source.read()
    with open(args.netlist) as source:
        text = source.read()
    widths = {pin: pin_width(boxes, args.cell, pin) for pin in args.pin}

    # Rewrite each instance of the cell, from its name to the closing paren
    pieces = []
    done = 0
    instances = 0
    for match in re.finditer(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(args.cell), text, re.M):
        end = closing_paren(text, match.end() - 1)
        if end < 0:
            sys.exit(f"tie_pins: instance {match.group(1)} has no end")
        instance = text[match.start():end + 1]
        for pin, width in widths.items():
            connection = re.search(r"\.%s\s*\(" % re.escape(pin), instance)
            if not connection:
                sys.exit(f"tie_pins: {match.group(1)} has no connection on {pin}")
            close = closing_paren(instance, connection.end() - 1)
            instance = instance[:connection.end()] + f"{width}'b0" + instance[close:]
            print(f"tie_pins: {match.group(1)}/{pin} tied low")
        pieces.append(text[done:match.start()])
        pieces.append(instance)
        done = end + 1
        instances += 1
    pieces.append(text[done:])

    if instances != args.instances:
        sys.exit(f"tie_pins: found {instances} instances of {args.cell}, not {args.instances}")
    with open(args.output, "w") as target:
        target.write("".join(pieces))


if __name__ == "__main__":
    main()
