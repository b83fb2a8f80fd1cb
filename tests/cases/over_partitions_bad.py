#!/usr/bin/env python3
# Writes the bad input of the over-partitions check: a 20 x 20 um partition
# cell with one M6 strap, placed once in a top that draws a via plate on the
# strap (allowed), an M5 wire over the partition (below M6) and an M6 piece
# off the strap

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
part = layout.create_cell("hb_partition")
top = layout.create_cell("flat_bad_top")
m5, m6 = layout.layer(50, 0), layout.layer(60, 0)
part.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 20000, 20000))
part.shapes(m6).insert(db.Box(0, 9000, 20000, 10000))
top.insert(db.CellInstArray(part.cell_index(), db.Trans(db.Vector(30000, 0))))
top.shapes(m6).insert(db.Box(35000, 9100, 36000, 9900))
top.shapes(m5).insert(db.Box(34000, 3000, 46000, 3100))
top.shapes(m6).insert(db.Box(40000, 14000, 41000, 15000))
layout.write(sys.argv[1])
