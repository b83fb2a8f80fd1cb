#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, fail_unreadable, kit_lefs, read_lefs
from levels import copies, flavour, read_levels, split_cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and over the whole design.")
    parser.add_argument("levels", nargs="+", help="final netlist (.v) or DEF of each level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--target", type=float, default=28.0, help="percent of cells at most")
    args = parser.parse_args()

    print("slvt_share: cells of the _ASAP7_75t_SL masters over all standard cells; fill and decap "
          "(CORE SPACER), taps (CORE WELLTAP) and macros (BLOCK) are left out")
    try:
        masters = read_lefs(kit_lefs() + args.lef)
        levels = read_levels(args.levels, masters)
        counts = copies(levels)
        rows = []
        for level, path in zip(levels, args.levels):
            cells, fill, taps, blocks = split_cells(level)
            by_flavour = {}
            for inst in cells:
                kind = flavour(level.insts[inst])
                by_flavour[kind] = by_flavour.get(kind, 0) + 1
            rows.append((level.name, path, len(cells), by_flavour, len(fill), len(taps), len(blocks)))
    except CheckError as error:
        fail_unreadable("slvt_share", error)

    misses = 0

    def verdict(name, slvt, cells, text):
        nonlocal misses
        share = 100.0 * slvt / cells if cells else 100.0
        ok = cells > 0 and share <= args.target
        misses += not ok
        print(f"  {'ok  ' if ok else 'miss'}  {name:<15} SLVT {slvt} of {cells} cells, {share:.2f}% "
              f"(target {args.target:g}% at most){text}")

    total_slvt = total_cells = 0
    for name, path, cells, by_flavour, fill, taps, blocks in rows:
        flavours = ", ".join(f"{kind} {by_flavour.get(kind, 0)}" for kind in ("SLVT", "LVT", "RVT", "other"))
        print(f"  {name} ({path}): {flavours}; left out {fill} fill, {taps} taps, {blocks} macros and blocks")
        if by_flavour.get("other"):
            misses += 1
            print(f"  miss  {name:<15} {by_flavour['other']} standard cells of no known flavour")
        verdict(name, by_flavour.get("SLVT", 0), cells, "")
        total_slvt += counts[name] * by_flavour.get("SLVT", 0)
        total_cells += counts[name] * cells

    parts = ", ".join(f"{name} x{counts[name]}" for name, *_ in rows)
    verdict("total", total_slvt, total_cells, f", {parts}")
    if len(rows) == 1:
        print("  note: one level given, so the total is that level alone")

    print(f"slvt_share: {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
