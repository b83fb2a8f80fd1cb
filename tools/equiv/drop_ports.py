#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"drop_ports: {error}")

    # Find the top's header and the end of its body
    header = re.search(r"^\s*module\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {args.top} has no end")
    body = text[header.end():body_end]

    # Take each port off the header and make its declaration a wire
    ports = [word.strip() for word in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} output declarations of {port}, not one")
        print(f"drop_ports: {port} is now an inner wire of {args.top}")

    new_header = text[header.start():header.start(1)] + ",\n    ".join(ports) + text[header.end(1):header.end()]
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
