#!/usr/bin/env python3
# Merged GDS against the block's own

import argparse
import fnmatch
import hashlib
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"gds_view: cannot read {path}: {error}")
        sys.exit(2)
    return layout


def fingerprint(layout, cell):
    """Sum of the drawn shapes and instances below a cell, and the count of shapes drawn twice."""
    digest = hashlib.sha256()
    repeated = 0
    names = sorted(layout.cell(index).name for index in cell.called_cells()) + [cell.name]
    for name in names:
        current = layout.cell(name)
        digest.update(name.encode())
        layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
        for layer in layers:
            info = layout.get_info(layer)
            drawn = [str(shape) for shape in current.shapes(layer).each()]
            shapes = sorted(set(drawn))
            repeated += len(drawn) - len(shapes)
            if shapes:
                digest.update(f"{info.layer}/{info.datatype}".encode())
                digest.update("\n".join(shapes).encode())
        children = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}"
                          for inst in current.each_inst())
        digest.update("\n".join(children).encode())
    return digest.hexdigest(), len(names), repeated


def main():
    parser = argparse.ArgumentParser(description="Checks that a merged GDS holds the block's own layout.")
    parser.add_argument("--top", required=True, help="GDS of the whole design")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block", required=True, help="GDS of the hardened block")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances of the block in the top cell")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that may be empty")
    args = parser.parse_args()

    misses = []

    def verdict(item, ok, text):
        print(f"  {'ok  ' if ok else 'miss'}  {item:<16} {text}")
        if not ok:
            misses.append(item)

    print(f"gds_view: {args.top} with {args.block}")
    top = read(args.top)
    block = read(args.block)

    # Name the top cells
    top_names = [cell.name for cell in top.top_cells()]
    verdict("top_cell", top_names == [args.top_cell], f"top cells {', '.join(top_names)}")
    block_names = [cell.name for cell in block.top_cells()]
    verdict("block_cell", block_names == [args.block_cell], f"top cells of {args.block}: {', '.join(block_names)}")
    if misses:
        print(f"gds_view: {len(misses)} missed")
        sys.exit(1)

    # Count and place the block's instances
    top_cell = top.cell(args.top_cell)
    merged = top.cell(args.block_cell)
    placed = []
    if merged is not None:
        placed = [inst.dcplx_trans for inst in top_cell.each_inst() if inst.cell_index == merged.cell_index()]
    verdict("instances", len(placed) == args.instances,
            f"{len(placed)} of {args.instances} instances of {args.block_cell}: " + ", ".join(str(trans) for trans in placed))

    # Compare the merged block with its own GDS
    if merged is not None:
        own, own_cells, own_repeated = fingerprint(block, block.cell(args.block_cell))
        found, found_cells, found_repeated = fingerprint(top, merged)
        verdict("block_layout", own == found,
                f"{found_cells} cells under {args.block_cell} in the top, {own_cells} in its own GDS, "
                f"{'the same' if own == found else 'not the same'} shapes")
        # A shape drawn twice changes no mask, so it is reported and not judged
        print(f"  note  {'repeated_shapes':<16} {found_repeated} shapes under {args.block_cell} in the top "
              f"and {own_repeated} in its own GDS are drawn twice in the same place")

    # List the empty cells, which the kit's memories are
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    verdict("empty_cells", not unexpected,
            f"empty: {', '.join(empty) or 'none'}; not allowed: {', '.join(unexpected) or 'none'}")

    box = top_cell.dbbox()
    print(f"gds_view: {args.top_cell} {box.width():.3f} x {box.height():.3f} um, {top.cells()} cells")
    if misses:
        print(f"gds_view: {len(misses)} missed")
        sys.exit(1)
    print("gds_view: the top holds the block's own layout")


if __name__ == "__main__":
    main()
