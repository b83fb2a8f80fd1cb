#!/usr/bin/env python3
# The top's own shapes over each partition instance

"""For each instance of the partition in the top's GDS, list the layers that
the top itself draws (its own cells and wires, not the partition's) wholly
inside the instance, more than the margin inside its edge. The top joins a
partition only by vias from its M7 straps onto the partition's M6 strap pins,
so the lowest layer there must be M6, the bottom plates of those vias, each
lying on the partition's own M6. A top shape on a lower layer, or an M6 shape
off the partition's M6, is a miss: it would be a layout fault, and sign-off's
connection trace would then keep the partition's inner metal under it.
Exit 0 when every instance meets this, 1 on a miss, 2 when the check can't
run."""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    print("over_partitions: the klayout module is missing (run it with the Python that has it)")
    sys.exit(2)

# GDS layer numbers of the kit's metals and cuts, bottom up
LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
          ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
          ("M9", 90), ("V9", 95)]
LOWEST = "M6"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the top's GDS, with the partition's cell in it")
    parser.add_argument("--cell", default="hb_partition", help="the partition's cell name")
    parser.add_argument("--margin", type=float, default=2.0, help="um inside the instance's edge")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"over_partitions: cannot read {args.gds}: {error}")
        return 2
    top = layout.top_cell()
    part = layout.cell(args.cell)
    if top is None or part is None:
        print(f"over_partitions: {args.gds} has no top cell or no cell {args.cell}")
        return 2
    instances = [inst for inst in top.each_inst() if inst.cell_index == part.cell_index()]
    if not instances:
        print(f"over_partitions: {top.name} places no {args.cell}")
        return 2
    margin = int(round(args.margin / layout.dbu))
    m6 = layout.find_layer(60, 0)
    own_m6 = db.Region(part.begin_shapes_rec(m6)) if m6 is not None else db.Region()
    misses = 0
    for inst in instances:
        trans = inst.cplx_trans
        box = part.bbox().transformed(trans).enlarged(-margin, -margin)
        counts = {}
        top_m6 = db.Region()
        for name, number in LAYERS:
            for datatype in (0, 251):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                shapes = db.RecursiveShapeIterator(layout, top, index, box, False)
                shapes.unselect_cells([part.cell_index()])
                while not shapes.at_end():
                    bbox = shapes.shape().bbox().transformed(shapes.trans())
                    if box.contains(bbox.p1) and box.contains(bbox.p2):
                        counts[name] = counts.get(name, 0) + 1
                        if name == "M6":
                            top_m6.insert(bbox)
                    shapes.next()
        order = [name for name, _ in LAYERS]
        lowest = min(counts, key=order.index) if counts else "none"
        off = top_m6 - own_m6.transformed(trans)
        where = f"{inst.cell.name} at ({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}) um"
        listed = ", ".join(f"{name} {counts[name]}" for name in order if name in counts)
        print(f"over_partitions: {where}: lowest {lowest}; shapes by layer: {listed or 'none'}")
        if lowest != "none" and order.index(lowest) < order.index(LOWEST):
            print(f"  miss  below_{LOWEST}: the top draws {lowest} over {where}")
            misses += 1
        if not off.is_empty():
            print(f"  miss  off_pins: {off.count()} pieces of the top's M6 ({off.area() * layout.dbu ** 2:.3f} um2) "
                  f"lie off the partition's own M6 over {where}")
            misses += 1
    if misses:
        print(f"over_partitions: {misses} misses")
        return 1
    print(f"over_partitions: the top draws nothing below {LOWEST} over any of {len(instances)} instances, "
          f"and its M6 lies on the partition's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
