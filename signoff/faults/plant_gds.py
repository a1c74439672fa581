#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_gds.py : withdrawn 1024x32 macro placed in a GDS
# ----------------------------------------------------------------------------

import os
import sys
from pathlib import Path

import klayout.db as db

WITHDRAWN = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

gds = Path(sys.argv[1])
macro = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds" / f"{WITHDRAWN}.gds"

layout = db.Layout()
layout.read(str(gds))
top = layout.top_cell()

# The kit's layout of the withdrawn shape is merged in and placed at the
# origin of the top cell, as a GDS merge with the full kit would do.
layout.read(str(macro))
shape = layout.cell(WITHDRAWN)
if shape is None:
    sys.exit(f"plant_gds: {macro} holds no cell {WITHDRAWN}")
top.insert(db.CellInstArray(shape.cell_index(), db.Trans()))

# Written under a new name and moved, because the GDS may be a link into
# the build that the fault must not change.
planted = gds.with_name(gds.name + ".planted")
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(str(planted), options)
os.replace(planted, gds)
print(f"plant_gds: {WITHDRAWN} placed in {top.name} of {gds}")
