#!/usr/bin/env python3
import sys

import klayout.db as db

INSTANCE = "spare_c0_inv"
OFFSET = (2.0, 3.0)  # um, off its row and site

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The streamed GDS carries each instance name as property 1.
found = [instance for instance in top.each_inst() if instance.property(1) == INSTANCE]
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {INSTANCE} in {source}")
instance = found[0]
instance.dcplx_trans = db.DCplxTrans(db.DVector(*OFFSET)) * instance.dcplx_trans
layout.write(target)
print(f"moved {INSTANCE} ({instance.cell.name}) by {OFFSET[0]}, {OFFSET[1]} um to {instance.dcplx_trans.disp}, wrote {target}")
