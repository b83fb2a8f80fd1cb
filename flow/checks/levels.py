# Levels of the design and their instance counts

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, read_design

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


def read_levels(paths, masters):
    return [read_design(path, masters) for path in paths]


def copies(levels):
    """How often each level stands in the whole: once, or once for each instance of it in another level."""
    counts = {}
    for level in levels:
        used = sum(1 for other in levels if other is not level
                   for master in other.insts.values() if master == level.name)
        counts[level.name] = used or 1
    return counts


def split_cells(level):
    """Standard cells, and the fill, taps and macros left out, by instance."""
    cells, fill, taps, blocks = [], [], [], []
    for inst in level.insts:
        master = level.master(inst)
        if master.is_block:
            blocks.append(inst)
        elif master.is_tap:
            taps.append(inst)
        elif master.is_fill:
            fill.append(inst)
        elif master.is_standard:
            cells.append(inst)
        else:
            raise CheckError(f"{level.name}: {master.name} is of class '{master.cls}', which no rule counts")
    return cells, fill, taps, blocks
