# TopMetal2 bad case
#
# Writes a copy of a GDS with two 6 um TopMetal2 lines 3 um apart over
# 100 um, which breaks both the empty-layer rule and the wide-line spacing.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
layer = layout.layer(134, 0)
dbu = layout.dbu
for y in (100.0, 109.0):
    top.shapes(layer).insert(db.Box(int(100 / dbu), int(y / dbu), int(200 / dbu), int((y + 6.0) / dbu)))
layout.write(sys.argv[2])
print(f"topmetal2 case: wrote {sys.argv[2]}")
