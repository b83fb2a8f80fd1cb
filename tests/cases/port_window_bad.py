#!/usr/bin/env python3
# Port register ahead of its clock tree

import argparse
import re
import sys
import tomllib

MULTIPLEXER = re.compile(r"\\u_hub\.u_clock_top_b\.u_join\s+\((.*?)\);", re.DOTALL)
STREAM_PORT = "u_output.u_pp_port.u_port/"


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with the first listed port register of the "
                                                 "pair-pipeline stream clocked straight from top B's multiplexer.")
    parser.add_argument("config", help="sign-off configuration whose [[timing.offset]] lists the register")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    # Pick the register from the offset list
    with open(args.config, "rb") as file:
        entries = tomllib.load(file).get("timing", {}).get("offset", [])
    listed = []
    for entry in entries:
        listed += [entry["name"]] if isinstance(entry["name"], str) else entry["name"]
    target = next((name for name in listed if name.startswith(STREAM_PORT)), None)
    if target is None:
        print(f"port_window_bad: {args.config} lists no register of {STREAM_PORT}")
        sys.exit(2)

    text = open(args.netlist).read()
    register = re.search(r"\\" + re.escape(target) + r"\s+\((.*?)\);", text, re.DOTALL)
    multiplexer = MULTIPLEXER.search(text)
    if not register or not multiplexer:
        print(f"port_window_bad: {args.netlist} has no {target} or no top B multiplexer")
        sys.exit(2)
    root = re.search(r"\.Y\(([^)]*)\)", multiplexer.group(1))
    clock = re.search(r"\.CLK\(([^)]*)\)", register.group(1))
    if not root or not clock:
        print("port_window_bad: the register's clock or the multiplexer's output is not connected")
        sys.exit(2)

    # Move the register's clock pin onto the multiplexer's output net
    pins = register.group(1).replace(clock.group(0), f".CLK({root.group(1)})")
    text = text[:register.start(1)] + pins + text[register.end(1):]
    with open(args.copy, "w") as out:
        out.write(text)
    print(f"port_window_bad: {target} moved from {clock.group(1).strip()} to {root.group(1).strip()} in {args.copy}")


if __name__ == "__main__":
    main()
