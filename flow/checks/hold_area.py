#!/usr/bin/env python3
# Hold buffer area

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, fail_unreadable, kit_lefs, read_design, read_lefs
from levels import copies, read_levels, split_cells

# Repair names every buffer that it inserts for hold hold<N>, whatever cell it
# later becomes; no other step of the flow uses that name.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers at each level and over the whole design.")
    parser.add_argument("levels", nargs="+", help="final netlist (.v) or DEF of each level")
    parser.add_argument("--synth", action="append", default=[],
                        help="synthesized netlist of a level, for the buffers added after synthesis")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--target", type=float, default=7.0, help="percent of cell area, less than")
    args = parser.parse_args()

    print("hold_area: cells named hold<N> (the hold repair's buffers) over the standard-cell area; "
          "fill, decap, taps and macros are left out")
    try:
        masters = read_lefs(kit_lefs() + args.lef)
        levels = read_levels(args.levels, masters)
        synthesized = {}
        for path in args.synth:
            level = read_design(path, masters)
            synthesized[level.name] = (path, set(level.insts))
        counts = copies(levels)
    except CheckError as error:
        fail_unreadable("hold_area", error)

    misses = 0

    def verdict(name, hold, area, text, judged=True):
        nonlocal misses
        share = 100.0 * hold / area if area else 100.0
        ok = area > 0 and share < args.target
        if not judged:
            print(f"  level {name:<15} {hold:.1f} of {area:.1f} um2, {share:.2f}%{text}")
            return
        misses += not ok
        print(f"  {'ok  ' if ok else 'miss'}  {name:<15} {hold:.1f} of {area:.1f} um2, {share:.2f}% "
              f"(target under {args.target:g}%){text}")

    total_hold = total_area = 0.0
    for level, path in zip(levels, args.levels):
        try:
            cells, _, _, _ = split_cells(level)
        except CheckError as error:
            fail_unreadable("hold_area", error)
        area = sum(level.master(inst).area for inst in cells)
        hold = [inst for inst in cells if HOLD_NAME.match(inst)]
        hold_area = sum(level.master(inst).area for inst in hold)
        kinds = {}
        for inst in hold:
            kind = re.sub(r"_ASAP7_75t_\w+$", "", level.insts[inst])
            kinds[kind] = kinds.get(kind, 0) + 1
        common = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:6])
        print(f"  {level.name} ({path}): {len(cells)} cells, {len(hold)} hold buffers ({common})")

        # Buffers and delay cells that synthesis did not make, for comparison
        if level.name in synthesized:
            synth_path, synth_insts = synthesized[level.name]
            named = [inst for inst in hold if inst in synth_insts]
            if named:
                misses += 1
                print(f"  miss  {level.name:<15} {len(named)} hold<N> names are in the synthesized netlist "
                      f"too, so the rule does not tell them apart: {named[:4]}")
            added = [inst for inst in cells if inst not in synth_insts and BUFFER.match(level.insts[inst])]
            added_area = sum(level.master(inst).area for inst in added)
            print(f"  note  {level.name:<15} buffers, inverters and delay cells not in {synth_path}: "
                  f"{len(added)}, {added_area:.1f} um2 ({100.0 * added_area / area if area else 0:.2f}%), "
                  f"hold buffers among them {sum(1 for inst in added if HOLD_NAME.match(inst))}")
        # The target holds for the design as a whole, all levels together, so
        # a level's own share is shown and judged only when it is the whole
        verdict(level.name, hold_area, area, "", judged=len(levels) == 1)
        total_hold += counts[level.name] * hold_area
        total_area += counts[level.name] * area

    parts = ", ".join(f"{level.name} x{counts[level.name]}" for level in levels)
    verdict("all levels", total_hold, total_area, f", {parts}")
    if len(levels) == 1:
        print("  note: one level given, so the whole is that level alone")

    print(f"hold_area: {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
