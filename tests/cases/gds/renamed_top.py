# fails: top_cell
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])
layout.cell("coral_cc").name = "coral_cc_copy"
layout.write(os.environ["CASE_OUT"])
