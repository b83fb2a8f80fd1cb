#!/usr/bin/env python3
# Broken scan chain for the shift bench's bad case

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, fail_unreadable, kit_lefs, read_design, read_lefs
from scan_chains import trace_all


def statement(text, inst):
    """Start and end of an instance's statement in the netlist text."""
    name = re.escape(inst)
    match = re.search(rf"\s\\?{name}\s*\(", text)
    if not match:
        raise CheckError(f"instance {inst} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one SI pin moved to skip a flop.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--partition", help="the partition's netlist, for a top that instantiates it")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs() + args.lef)
        design = read_design(args.netlist, masters)
        segments = {}
        if args.partition:
            partition = read_design(args.partition, masters)
            _, inner = trace_all(partition, "scan_in", "scan_out", {}, "u_hub.u_clock_")
            segments[partition.name] = {chain.index: chain for chain in inner}
        _, chains = trace_all(design, "scan_in", "scan_out", segments, "u_hub.u_clock_")
        flops = chains[args.chain].flops
        if chains[args.chain].fault or len(flops) < 4:
            raise CheckError(f"chain {args.chain} is too short or broken already")
        text = open(args.netlist).read()

        # Take the SI net of one flop and give it to the next, so the first is skipped
        middle = len(flops) // 2
        skipped, rewired = flops[middle - 1], flops[middle]
        start, end = statement(text, skipped)
        source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
        start, end = statement(text, rewired)
    except (CheckError, OSError) as error:
        fail_unreadable("break_chain", error)
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({source})", text[start:end])
    if count != 1:
        fail_unreadable("break_chain", f"{rewired} has {count} SI pins in the text")
    with open(args.copy, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"break_chain: chain {args.chain} skips {skipped}: {rewired} takes SI from {source.strip()}")


if __name__ == "__main__":
    main()
