# fails: outline keepout
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])
top = layout.cell("coral_cc")
unit = layout.dbu
box = top.bbox()

# an M3 strap from inside the monitor keep-out to 1 um past the east edge
strap = db.Box(box.right - round(10 / unit), box.top - round(5 / unit), box.right + round(1 / unit), box.top - round(4 / unit))
top.shapes(layout.layer(30, 0)).insert(strap)
layout.write(os.environ["CASE_OUT"])
