#!/usr/bin/env python3
import sys

import klayout.db as db

# Every shape of a DRC window clip but the die boundary moves half a window to the right, so the clip no longer
# falls on the die's window grid.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox()
shift = db.DTrans(db.DVector(4.851, 0)).to_itype(layout.dbu)
for layer in layout.layer_indexes():
    if top.shapes(layer).size() == 1 and top.dbbox_per_layer(layer) == die:
        continue
    top.shapes(layer).transform(shift)
layout.write(target)
