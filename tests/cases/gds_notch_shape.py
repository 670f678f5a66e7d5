"""Copy of a level's GDS with one M3 box in the notch, for the GDS read-back's bad run."""
import sys

import klayout.db as db

gds_in, gds_out = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_in)
metal3 = layout.layer(30, 0)
layout.top_cell().shapes(metal3).insert(db.DBox(150.0, 150.0, 160.0, 160.0))
layout.write(gds_out)
